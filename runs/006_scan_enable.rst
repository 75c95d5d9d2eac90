006: slews on the scan enable tree
==================================

With the fanout mended, the next partial sign-off still failed electrical on 39 pins:

::

    fail slew/func/slow_1p08V_125C: 39 pins over; worst u_accum.power[23]$_DFF_PP0_/SCE 1.331 ns (at most 1)

The net is a branch of scan_en: rebuffer887, a buf_1 south of u_acc, drives three SCE pins 310 um away in
band A east. scan_en is held by case analysis in both modes (0 in func, 1 in shift), so its nets carry no
slew in the flow's timing, and repair_design passes over them even with -case_ports. Sign-off judges them.
With the case analysis lifted in a scratch session, the flow's own extraction showed the same 39 pins.

Fix: the repairs after the tree, at global route and in the ECO lift the case analysis of scan_en and
test_mode, repair, and read the SDC again. The stage reports list the slews with the case analysis lifted
too. Global routing's repair then added 437 buffers in 434 nets, and the routed database has no slew over
the limit in the flow's own extraction.

===========================  ============  ============
Figure                       Run 005       Run 006
===========================  ============  ============
pins over the slew limit     39            0 (own)
setup WNS, 9_eco func slow   +0.540        +0.529
hold WNS, 9_eco fast         +0.096        +0.091
===========================  ============  ============
