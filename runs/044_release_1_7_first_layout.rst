044: release 1.7, the grade on the kit's cell Liberty, first layout
==================================================================

Run 044 builds ``pda_150_spare``: the 150 MHz grade from release 1.6's patched
copy, with release 1.5's spare cells, timed on the kit's cell Liberty
(revision 0.1.4) in the flow and in sign-off alike. Scripts of commit 006c516,
``make pda_150_spare-place``, then ``make pda_150_spare-final``, then
``signoff run signoff/pda_150_spare.toml --record`` and the own checks.

Run 038's paths
---------------

Before the first placement, release 1.4's database was timed again on 0.1.4
with sign-off's reading of it (the same slacks to 0.1 ps). The cell delay
tables on these paths are equal in both revisions. 0.1.4 gives each input
pin's capacitance as a range, and the late arcs take its upper end. The three
failing endpoints are m_axis_tready to u_output.pending[1][15] (-0.0067 ns),
m_axis_tready to u_output.pending[3][4] (-0.0057 ns) and u_hist_1_0's read to
dout_b[31] (-0.0049 ns). The ready reaches 229 registers through 83 tree cells
driving 327 enable pins, and release 1.4's global-routing hold repair left a
dlygate4sd3_1 (with a buf_1 on one) on the queue's D pins, 0.69 to 0.81 ns.
On the extracted layout those pins keep +0.098 and +0.142 ns of fast-corner
hold without the cells. Swapping the delay cells for buf_1 read +0.19 ns on
the ready, and upsizing the tree's 58 buf_1 and buf_2 to buf_4 +0.36 ns. The
specification, section "Release 1.7: closing the grade on the kit's cell
Liberty", gives the table.

First placement
---------------

The first placement with the spares in (53 clusters, 1,089 cells, as in
release 1.5) read, at the slow corner with ideal clocks::

    path group       WNS (ns)   TNS (ns)  endpoints
    clk_core           -0.139     -0.209       9778
    clk_fe              2.708      0.000       1188

Every failing endpoint is the ready into the queue. In this synthesis of
release 1.6's RTL the ready's decode runs through a buffer, nand2, nand3,
nand2b, three inverters and a fan-out buffer to an a22oi and o21ai at each
D pin, 3.18 ns after its 3.0 ns budget, with no hold cell on it yet. The
remedy on the hold cells cannot mend a path that misses before hold repair,
so the ready's load was cut at its cause (grade/pda_150_spare/rtl.patch): the
queue's words stay where ``send`` put them and the word count selects the
next one, so the ready loads only the port registers and the count. The
locked bench passed the patched copy at 6.666 ns (16 of 16 items), and the
placed netlist was proved equal to the patched RTL. The next placement read:

    clk_core            0.209      0.000       9780
    clk_fe              3.507      0.000       1186

with the accumulator's and history banks' SRAM reads worst. The run-021
remedy and a further SRAM clock advance were not applied.

Routing and sign-off
--------------------

The SRAM clock advance of release 1.4 (two buffers) was kept. After the ECO
stage the flow's own timing, on its extraction with the derates, read::

    9_eco            func   slow  setup WNS   0.065 TNS     0.000  hold WNS   0.235 TNS     0.000 ns
    9_eco            func   fast  setup WNS   2.056 TNS     0.000  hold WNS   0.090 TNS     0.000 ns
    9_eco            shift  slow  setup WNS   1.533 TNS     0.000  hold WNS   0.235 TNS     0.000 ns

The worst setup paths are u_fft.difference_re[1] to partial_low_re[12]
(+0.065), the product's pair_x2 to im_low (+0.073) and the history reads
(+0.085). The ready no longer appears among them. Sign-off, with --record,
gave the same figures::

    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     6 of 6 items passed
    SIGNOFF PASS pda_150_spare: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  =======================  =======================
Figure                              Flow, after the ECO      Sign-off
==================================  =======================  =======================
setup, func, slow                   +0.065 ns                +0.065 ns
hold, fast                          +0.090 ns                +0.090 ns
power, workload, typical                                     38.6 mW
static IR drop, worse rail                                   0.058%
bin cycles, level 0                                          1,316
cell area                                                    663,490 um2
==================================  =======================  =======================

The final DEF's digest is 43ba283e9f4b. No mutant was drawn in the patched
lines of u_output.

Own checks
----------

::

    PASS  clock_insertion_core  2.512 ns against 2.7 ns
    PASS  clock_skew_core  0.518 ns against 0.6 ns
    PASS  clock_insertion_fe  1.336 ns against 2.7 ns
    PASS  clock_skew_fe  0.131 ns against 0.6 ns
    FAIL  clock_layers  99.99% of 88934 um of 280 trunk nets (0 unrouted, 8.4 um off the rule) on Metal5 and TopMetal1 at twice the least width, against 100%
    PASS  top_layers  no net above its highest layer
    PASS  utilization  53.4% without the layout's 66331 um2 of buffers and delay cells, 56.2% with them, reported on the frozen outline
    PASS  scan_shift  all 8 chains intact
    PASS  spares  SPARES PASS pda: 53 clusters, 1089 spares (2.75% of cells, 2.38% of cell area), every kind as planned, largest distance 192.3 um

The trunk stage drew 279 of 280 trunk nets and left one to the router::

    left to the router: clknet_2_2__f__00462_: no free corridor in 400 spine rows, blocked at clkbuf_leaf_14__00462_/A 193 clkbuf_2_2__f__00462_/X 168 clkbuf_leaf_13__00462_/A 33

The router put 732.7 of its 741.0 um on the rule, and 7.1 um on Metal4 and
1.2 um of narrow Metal5 near its pins. The three buffers stand near x = 900
um, where the driver's output pin lies partly under the VDD strap of
TopMetal1 at 896.38 to 900.38 um. The cause was not confirmed further and no
fix was tried in this run, so release 1.7 is not signed off: the own clock
layer target is missed by 8.4 um.

The CI steps of release 1.7 (flow through global placement with its SDC,
floorplan and spare checks on the placed design with the three damaged
copies, equivalence, early sign-off) each passed once on this build.
