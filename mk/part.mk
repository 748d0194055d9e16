# part targets
