036: the grade's flow on a constraint that matches nothing
==========================================================

Review finding G-3 asks that a wrong name in the grade's SDC fail CI. The
grade's flow was run as CI runs it (``make pda_150-ci-flow``), in a folder of
its own, on a copy of constraints/pda_150 whose input group names
``s_axis_tdat[*]`` in place of ``s_axis_tdata[*]``::

    make pda_150-ci-flow RESULTS=build/pda_150_g3 CONSTRAINTS=build/g3_fault_sdc LAYOUT_THREADS=4

Synthesis ran, and the floorplan stage stopped on reading the constraints::

    [WARNING STA-0366] port 's_axis_tdat[*]' not found.
    FLOW-FAIL: build/g3_fault_sdc/func.sdc names objects that the design lacks
    make: *** [Makefile:120: build/pda_150_g3/2_floorplan.odb] Error 1

so CI's step flow-pda_150 fails, as it must. The other half of G-3, a timing
patch that changes the product unit's rounding, would meet the grade's bench
at 6.666 ns and its equivalence proof in CI. No such patch was made (the
grade needed none), so that half was not tried.
