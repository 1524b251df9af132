s/^\( *localparam int END_FIFO_DEPTH = \)[0-9]*;/\132;/
