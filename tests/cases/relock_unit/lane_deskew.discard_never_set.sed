# a flush does not set discard, so the words waiting in the buffer are taken
s/^      discard <= 1'b1;/      discard <= 1'b0;/
