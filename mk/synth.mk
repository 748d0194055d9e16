# synth targets
