# Register of release 1.3 (glob) that release 1.4 no longer has, then the value at which release 1.3 behaves as
# release 1.4: with every state bit low the scrub requests no port.
u_enqueue/u_scrub/* 0
