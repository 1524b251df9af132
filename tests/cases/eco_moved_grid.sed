0,/\(NEW Metal5 [0-9]* + SHAPE STRIPE ( \)\([0-9]*\)/s//\1\20/
