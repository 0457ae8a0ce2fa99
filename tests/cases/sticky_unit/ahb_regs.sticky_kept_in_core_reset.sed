# a core reset leaves STICKY as it was
s/sticky <= 11'd0;/sticky <= sticky;/
