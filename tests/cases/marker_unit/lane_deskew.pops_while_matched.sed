# a lane that has matched goes on popping in search
s/assign pop = advance | (~locked & ~matched & ~empty);/assign pop = advance | (~locked \& ~empty);/
