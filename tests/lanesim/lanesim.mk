# Lane simulation of rupert_trg, 40,000 core cycles on cores 10 and 11
.PHONY: lanesim lanesim-fails

lanesim:
	$(MAKE) -C tests/lanesim run

lanesim-fails:
	$(MAKE) -C tests/lanesim fails
