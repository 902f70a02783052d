# expect: Signal sb_ready is Out but the port is an input
s/"sb_ready" In;/"sb_ready" Out;/
