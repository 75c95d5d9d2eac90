Release 1.6: a stored level of 3
================================

From release 1.3 on the front end never hands the core a descriptor of level
3, but the descriptors sit in registers without reset, and an upset of one of
them can still make the level read 3. Release 1.6 is a metal-only fix on
release 1.5 that keeps such a level away from the core's units. Every unit
now runs at the pass's level, which the pass's first bin loads when the core
takes it. A first bin whose level reads 3 opens its pass at level 0, and the
result header reports level 0. The level field of a later bin reaches no
unit. No bin is dropped for its level, and a well-formed stream sees no
change.


Patches
-------

``make eco2-src`` applies the patches in this order to release 1.3's patched
copy (build/eco1/src) and writes the result to build/eco2/src, then copies the
vectors of ``cases/`` over the copy's own.

``rtl.patch``
   pda_control loads ``pass_level`` from ``bin_level`` through
   ``pass_level_load``, which maps 3 to 0 and keeps 0, 1 and 2. The product
   pass and the start values, which read ``bin_level`` before, take
   ``pass_level`` like the other units.

``model.patch``
   The case generator gains six upset cases. A case may carry the stream its
   expected packets come from and a mark on one input word. The model's tests
   check that the mark sits on the first word of a whole bin, that a first
   bin's upset gives a level-0 header with a3 and a4 unchanged, and that
   every later pass then carries other coefficients. The model itself is
   unchanged.

There is no ``tb.patch``. The locked bench keeps its twelve runs and may not
reach inside the design, so the upset testbench is a file of its own here
and is compiled from this folder.


Upset testbench
---------------

``upset_tb.sv`` plays a case into ``pda`` with m_axis_tready held high and
scan_en, test_mode and scan_in at 0, and compares every result word with the
case's expected packets. Bit 34 of an input entry marks the first word of the
bin to upset. The testbench counts the bins that the front end hands over by
the rise of each bank's ``raise`` flag, which comes at the clk_fe edge that
writes the descriptor. At the next falling edge it forces bits [21:20] of
that bank's descriptor (``u_ingest.desc0`` or ``desc1``) to 3, and it
releases them once ``u_control.bin_level`` reads 3, so the core is known to
have taken the upset level. A scenario fails if that never happens.

An immediate assertion holds every unit start of pda_control
(``prod_start``, ``fft_start``, ``acc_start``, ``peak_start``, ``sv_start``
and ``update_start``) to a level below 3. In the RTL the level is the one
that pda_control drives to that unit. A netlist keeps no level net for each
unit, so there each start is held to ``pass_level``, the level every unit
takes in release 1.6.

The forced and watched signals come from an include file:

``probes_rtl.svh``
   Hierarchical names in the RTL. The whole descriptor is forced, because a
   part of a variable cannot be.

``probes.py``
   Reads a netlist, finds each register by its instance name (for example
   ``\u_ingest.desc0[20]$_DFF_P_``) and writes an include that forces and
   watches its Q net. It stops if a register is missing or found twice.

``judge.py`` reads the testbench's log and decides the run against what was
expected. A run that timed out, crashed or left a scenario without a verdict
fails whatever was expected. ``mutants.py`` writes the hand-made mutants.


Scenarios
---------

Each case sends two or three passes from a load, at full input rate, with
bins drawn from one pool of four (seed 160, a phase error of a2 = 12,000,000,
a3 = 2,500,000, a4 = -900,000, gain 6).

==================  ========================================  ===============================================
Case                Upset bin                                 Expected packets
==================  ========================================  ===============================================
upset_none          none (the passes of upset_first)          the stream's
upset_first         first of three, level-2 pass with a load  the stream's with that pass at level 0
upset_first_later   first of three, level-1 pass without a    the stream's with that pass at level 0, which
                    load, after a level-0 pass                starts from the coefficients before it
upset_middle        second of three, level-1 pass             the stream's
upset_last          last of three, level-0 pass               the stream's
upset_single        the only bin of a level-2 pass            the stream's with that pass at level 0
==================  ========================================  ===============================================

The middle and last upsets sit in passes of level 1 and 0 on purpose. Release
1.5's product pass takes a level of 3 as 2, so in a level-2 pass the old rule
would give the same packets.


Make targets
------------

=========================================  ==============================================================
Target                                     What it runs, and when it passes
=========================================  ==============================================================
``eco2-upset``                             release 1.6's RTL (build/eco2/src), every scenario passes
``eco2-upset-base``                        release 1.5's RTL (build/eco1/src). It passes only if the
                                           control passes and every upset fails with a unit started at
                                           level 3
``eco2-upset-netlist NETLIST=path``        a netlist, with ``EXPECT=pass`` (the default) or
                                           ``EXPECT=fail``, which asks for the control to pass and every
                                           upset to fail after the core took level 3
``eco2-upset-mutants``                     six mutants of the guard in copies of release 1.6's RTL. It
                                           fails if one passes every scenario
``eco2-vectors``                           the patched generator in a copy without vectors. Every file
                                           must equal the one committed here, else in eco/level3/cases,
                                           else in tests/cases
=========================================  ==============================================================

Runs write below build/eco2/upset, and each simulation is cut off after
``UPSET_WALL_S`` seconds (900). The netlist targets for release 1.6 are
``make eco2-upset-netlist NETLIST=build/eco2/mapped/pda.v`` and the same with
build/eco2/final/pda.v.


Mutants
-------

==========================  ==========================================================
Mutant                      Edit in pda_control
==========================  ==========================================================
level_unmapped              ``pass_level`` loads ``bin_level`` without the map
three_as_two                ``pass_level_load[1] = bin_level[1]``, so 3 becomes 2
three_as_one                ``pass_level_load[0] = bin_level[0]``, so 3 becomes 1
product_bin_level           ``prod_level = bin_level`` as in release 1.5
start_values_bin_level      ``sv_level = bin_level`` as in release 1.5
header_bin_level            the normal result header takes ``bin_level``
==========================  ==========================================================

None of them changes a well-formed stream, and the locked bench passes all
twelve runs on each.


Vectors
-------

The vectors come from the patched generator in the patched copy. After
``make eco2-src``, ``python3 model/gen_cases.py`` run in the copy rewrites
the copy's ``tests/cases``, and the twelve upset files are kept in
``cases/``. Every released vector and every vector of release 1.3 comes out
byte for byte the same.
