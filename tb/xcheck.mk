# Mudgee-ROB reset X check

.PHONY: reset-xcheck

# Four-state simulation of every reset in Icarus Verilog
reset-xcheck:
	scripts/reset_xcheck.sh
