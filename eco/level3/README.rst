Release 1.3: level 3 is malformed
=================================

From release 1.3 on, a configuration packet whose word 0 has level 3 is
malformed, whatever its load bit and length. Like any malformed packet it
ends the pass in progress, leaves no pass active, and the bins after it are
discarded until the next well-formed configuration packet. None of its
fields reaches a later pass. Levels 0, 1 and 2 behave as in release 1.2.


Patches
-------

``make eco1-src`` applies the patches in this order to a copy of the released
sources, bench and model, then copies the vectors of ``cases/`` over the
copy's own.

``rtl.patch``
   The front end keeps the level as sent and leaves the pass inactive at the
   last word of a packet whose word 0 has level 3.

``model.patch``
   The reference model gives no configuration for a level-3 packet. The case
   generator gains the cases level3 and level3_reset. The model's tests check
   the new rule on single packets, the headers of the level3 case, and that
   each new case gives other results under the old rule wherever the ports
   can show it.

``tb.patch``
   The config run sends the level3 case after the config case, and the reset
   runs send the level3_reset case around their resets. The input monitor no
   longer counts the bins after a level-3 packet as bins of a pass.

The new tests run inside existing runs, so the bench keeps its twelve runs
and ``design.json`` needs no patch.


Directed tests
--------------

Every result packet is compared word for word with the reference model. The
level3 case runs in the config run without input gaps and with 20 % output
stalls. It opens with a load, so that it starts from known coefficients, and
then sends four groups of packets.

level3_alone
   A level-3 packet with load 0 and the ignored bits set, and one with a
   load, N = 1 and gain 15, each followed by bins. The bins are discarded, and
   the well-formed load-0 pass after each runs from the coefficients of the
   pass before it.

level3_neighbours
   A level-3 packet with a load followed at once by a well-formed packet,
   whose pass runs normally. Then a well-formed packet with a load followed at
   once by a level-3 packet. That pass never reaches a bin, so it sends no
   result and its load never takes effect.

level3_in_pass
   A level-3 packet after the first bin of a pass of three bins, whose aborted
   result leaves when the next pass starts. One that cuts the second bin of a
   pass short, which is dropped and counted in the aborted result. One that
   cuts the last bin short, so that the pass ends with its N bins and one drop.

level3_framing
   Level-3 word 0 without TLAST followed by another configuration word, with
   load 0 and with load 1. Level-3 packets of one, three and five words with a
   load, and one that a bin ends. A well-formed load whose three coefficient
   words have 3 in bits [9:8], which must run.

The level3_reset case sends a level-3 packet with a load and one without,
each followed by bins, then a well-formed pass and a load of zeros. It runs
from zero coefficients and leaves them there. The reset runs send it at these
points, and check each time that its first word was waiting at the port when
s_axis_tready rose.

reset_core
   Offered while rst_core_n is low, once the front end has seen the reset, and
   offered in the first clk_fe cycle after a core reset.

reset_fe
   After an idle front-end reset and a pause. Then in the first clk_fe cycle
   after a front-end reset that falls 1,600 core cycles after the first bin of
   a pass of three. The core has finished that bin long before, so the pass
   always ends as aborted, and its result comes before the case's own.

reset_both
   In the first clk_fe cycle after both resets.

No outcome depends on the phase between the clocks. A level-3 packet that
meets a core reset is discarded whether or not the front end had seen the
reset.


Vectors
-------

The vectors come from the patched generator in the patched copy. After
``make eco1-src``, ``python3 model/gen_cases.py`` run in the copy rewrites
the copy's ``tests/cases``, and every file there that differs from the
released vectors is kept in ``cases/``.

The config case's level-3 pass now sends no result, so ``config.exp.hex``
changes. ``config.in.hex`` holds the released words under a header that no
longer calls level 3 a level-2 pass. The four files of level3 and
level3_reset are new. Every other released vector comes out of the patched
generator byte for byte the same.


Against release 1.2
-------------------

With the released front end, the config, reset_core, reset_fe and
reset_both runs fail. Two checks cannot fail there, because release 1.2
already gave the same results at the ports. These are the level3_framing
group, whose shapes were malformed before, and a level-3 load followed at
once by a well-formed packet, whose pass never reached a bin. They guard
against a front end that judges the level from the wrong word.
