# proofs for the mutants that no port shows, outside CI: about 16 minutes on
# one thread, most of it mutant 2

.PHONY: proofs test-proofs

# Mutant 2 is equivalent at the ports of the SPI slave and register file.
# Mutant 107 writes only a slot of bank 4 that is never read before it is
# written again. Mutant 30 is not equivalent: the proof must find the legal
# reset sequence after which the sample link opens earlier. The bench's
# reset_all run holds that sequence with samp_clk stopped and reads the open
# link in STATUS.
proofs:
	BUILD=$(BUILD) tests/formal/prove.sh mutant_002 control_pair PASS tests/formal/mutant_002.txt
	BUILD=$(BUILD) tests/formal/prove.sh mutant_107 record_buffer_dead_slot PASS
	BUILD=$(BUILD) tests/formal/prove.sh mutant_030 capture_pair FAIL tests/formal/mutant_030.txt

# a mutant that a port shows, which the equivalence proof must reject
test-proofs:
	BUILD=$(BUILD) tests/formal/prove.sh control_visible control_pair FAIL tests/cases/mutant_control_visible.txt
