# Lane simulation of rupert_trg, 40,000 core cycles on cores 10 and 11
.PHONY: lanesim lanesim-fails lanesim-netlist lanesim-netlist-fails

lanesim:
	$(MAKE) -C tests/lanesim run

lanesim-fails:
	$(MAKE) -C tests/lanesim fails

# the same bench on the final netlist, on core 12
lanesim-netlist:
	$(MAKE) -C tests/lanesim netlist

lanesim-netlist-fails:
	$(MAKE) -C tests/lanesim netlist-fails
