# starved keeps its lanes out of lock
s/if (rst | ~locked)$/if (rst)/
