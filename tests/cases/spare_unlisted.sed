/^spare_i07_dff1	/d
