018: hand-off views of run 015's layout
=======================================

The new ``make handoff`` target (commit 1d280b4) was run on a copy of the
build of run 013's flow, which run 015 signed off, with ``SIGNOFF_OUT``
naming run 015's sign-off folder and the router's thread count (its
variable in tools/) set to 2::

    make handoff SIGNOFF_OUT=<run 015's sign-off folder> \
      -o build/pda/final/pda.def -o build/pda/final/pda.gds

The stamps of the layout stages hold the router's thread count, and the
layout was made at 8, so at 2 threads make would have redone the layout. The
``-o`` options keep the final DEF and GDS as they are. From an empty
build/handoff the target took 69 s of wall time and 0.5 GB, most of it in
the timer's read-back (about 10 s a session). Its first line named the
sign-off run::

    sign-off PASS of build/pda/final/pda.def fdf9fc6c7853, <run 015's sign-off folder>

and the read-back ended with::

    LEF: macro pda, class BLOCK, 1912.80 x 1281.42 um, 95 pins (VDD POWER on TopMetal1, VSS GROUND on TopMetal1), obstructions on Metal1 (1), Metal2 (11), Metal3 (20), Metal4 (1), Metal5 (1), TopMetal1 (156)
    DEF: design pda, die 1912.80 x 1281.42 um, 129579 instances, 41746 nets, 95 pins
    GDS: top cell pda, 1912.80 x 1281.42 um from (0.00, 0.00), 77 cells placed in it, 34 layers
    Liberty: pda_slow_1p08V_125C/pda, 184 timing arc sets (2 width, 2 period, 2 min clock tree path, 2 max clock tree path, 86 Reg Clk to Q, 44 hold, 46 setup)
    Liberty: pda_typ_1p20V_25C/pda, 184 timing arc sets (2 width, 2 period, 2 min clock tree path, 2 max clock tree path, 86 Reg Clk to Q, 44 hold, 46 setup)
    Liberty: pda_fast_1p32V_m40C/pda, 184 timing arc sets (2 width, 2 period, 2 min clock tree path, 2 max clock tree path, 86 Reg Clk to Q, 44 hold, 46 setup)
    LVS netlist: pda_lvs.v, 129579 instances, 95 ports, supplies VDD VSS
    netlist, SPEF, SDC: pda_func.sdc at slow, 41256 instances, 240 drivers without parasitics, setup WNS 0.768 ns, hold WNS 0.277 ns
    netlist, SPEF, SDC: pda_func.sdc at typical, 41256 instances, 240 drivers without parasitics, setup WNS 2.578 ns, hold WNS 0.172 ns
    netlist, SPEF, SDC: pda_func.sdc at fast, 41256 instances, 240 drivers without parasitics, setup WNS 3.194 ns, hold WNS 0.083 ns
    netlist, SPEF, SDC: pda_shift.sdc at slow, 41256 instances, 240 drivers without parasitics, setup WNS 2.058 ns, hold WNS 0.277 ns

The LEF and DEF were read by the router, the GDS by KLayout and the rest by
OpenSTA 3.1.0. The 240 drivers without parasitics are the SRAMs' unused
outputs, which reach nothing. The GDS is the flow's final GDS, with the
digest that sign-off recorded for it.

Timing views against sign-off
-----------------------------

The timer read the netlist, the hand-off SPEF and the hand-off SDC alone,
with no file of the sign-off command, and gave sign-off's worst slacks:

======================  ==================  =====================
Mode, corner            Sign-off (ns)       Hand-off views (ns)
======================  ==================  =====================
func, slow              +0.7681 / +0.2768   +0.768 / +0.277
func, typical           +2.5783 / +0.1717   +2.578 / +0.172
func, fast              +3.1937 / +0.0832   +3.194 / +0.083
shift, slow             +2.0585 / +0.2769   +2.058 / +0.277
======================  ==================  =====================

Setup and hold, worst of the mode; sign-off's figures are from its report. Shift at the typical and fast corners is
in the SDC but was not read back.

Two findings came out of this. First, the flow's stages time with the kit's
cell Liberty (revision 0.1.4), while sign-off reads the platform's copies
(revision 0.1.3). The same session with the kit's views read +0.741 / +0.247
ns at the slow corner against sign-off's +0.768 / +0.277, so the views are
written from the platform's copies, graded like the flow's. The stages'
own timing reports are therefore about 0.03 ns pessimistic against sign-off.
Second, the router's timer picks other reference registers near the mean
arrival than sign-off's session does (u_accum.stage_address[5][1] for
clk_core at slow, where sign-off took u_product.waiting_psi[17]), which moved
no worst slack.

Plain port delays lose the clock reconvergence credit that the timer gives a
port path against its reference register. Worst port slacks at the slow
corner, in func:

===========================  ===========================  ===================
Paths                        Block's SDC, router's timer  Hand-off SDC, timer
===========================  ===========================  ===================
to outputs, setup, core/fe   2.397 / 3.715                2.336 / 3.669
to outputs, hold, core/fe    0.445 / 0.487                0.383 / 0.442
from inputs, setup, core/fe  1.292 / 3.740                1.292 / 3.740
from inputs, hold, core/fe   0.390 / 0.402                0.390 / 0.410
from reset pins, bound       4.790                        4.790
===========================  ===========================  ===================

Output paths read 0.045 to 0.062 ns tighter, which is on the safe side. The
one input hold path that differs, by 0.008 ns, differs in its data path: the
two timers' delays of one inverter are 0.056 and 0.062 ns.

Clock insertion at the registers (build/handoff/reports/clocks.txt) matches
sign-off's clock arrival figures within 2 ps: clk_core 1.992, 1.228 and 0.831
ns, clk_fe 1.060, 0.651 and 0.439 ns at slow, typical and fast. The models
were written from the functional SDC less its driving cells. In those
sessions the worst setup slack read +2.595 and +3.203 ns at typical and fast,
against +2.578 and +3.194 with the driver, as expected without it. The model
writer warned that it leaves out exceptions with -through or -to. Those are
the bounds between the two clocks, which no path from a port takes.

Checks of the views' own inputs
-------------------------------

Each was seen to fail once on a bad input:

==================================================  ====================================================
Bad input                                           Outcome
==================================================  ====================================================
sign-off report with another digest of the DEF      stops: the report judged another DEF
no sign-off report                                  stops: the report is missing
SPEF of the routed database before the ECO          stops: the net of _00451__pad9659/X has no parasitics
GDS with sg13g2_inv_1 emptied                       fails: 1 of the cells placed has no layout
abstract without obstructions                       stops: no OBS section
reference register without its arrival              stops: no arrival of clk_fe at the register
DEF with a turned pin                               stops: pin m_axis_tlast is unplaced or turned
==================================================  ====================================================

The GDS read-back first passed on a bad input. KLayout ends with status 0 on
a SystemExit that carries a message, so the script now prints its failure
and exits with status 1. It also asked every cell of the tree for a layout,
which the kit's SRAM layout fails on its own four empty cells, so only the
cells placed in the block are asked.

LEF trial at a top
------------------

A throw-away top (not committed) placed the block in a 2,200 x 1,600 um die
and joined its 93 signal pins to pins on the die edge. Both the LEF with the
pins cleared and the abstract before clearing routed with 0 violations in
the router and in OpenROAD's detailed router. With the pins cleared all wire
stayed on the tracks, against 1.1% off the tracks before. OpenROAD's grid
generator, with TopMetal2 straps at a 100 um pitch for each rail and a macro
grid of add_pdn_connect alone, put 325 VDD and 300 VSS via stacks onto the
TopMetal1 straps with either LEF, the same counts as sign-off's feed points.
No DRC deck was run on the trial.

Not run or unchecked
--------------------

* No chip-level timing with the models was compared against flat timing of
  the netlist, so the models' accuracy at a top is unmeasured.
* The scan shift mode has no model.
* The views follow the SDC's derates. The change that applies the
  end-of-life factor at every setup corner was not yet in the SDC, so the
  typical and fast views carry 1.05.
* The table of runs has no row for this run, since other runs are being
  added in parallel.
