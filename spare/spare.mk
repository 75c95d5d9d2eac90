# The revision with spare cells, built by a run of make of its own: make pda_spare-TARGET is
# make GRADE=pda_spare TARGET. Like a speed grade, it starts from release 1.3's patched copy and release
# 1.2's floorplan.

pda_spare-%: eco1-src $(RESULTS)/2_floorplan.odb FORCE
	$(MAKE) GRADE=pda_spare $*
