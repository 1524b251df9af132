s/^\( *parameter int END_FIFO_DEPTH = \)\([0-9]*\)$/\1\2 * 1/
