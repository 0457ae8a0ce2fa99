# a return to search keeps the match
s/if (rst | flush | locked)$/if (rst | locked)/
