026: hold at global routing without a margin
===========================================

With the chains in leaf order, run 025's global routing stage still added
1,176 hold cells for 577 endpoints under 0.05 ns. This run lets that stage
repair only ends that miss, and leaves the 0.05 ns margin to the ECO on the
extracted layout.

================  ==============  ==============
Class             Run 025         Run 026
================  ==============  ==============
hold cells        1,457  15,921   1,505  15,949
all, no fill      37,879 643,781  37,927 643,871
================  ==============  ==============

The stage found 363 missed endpoints and added 1,264 hold cells, more than
with the margin: on the global routes' estimates the missed ends are the
SRAM inputs and data pins that need 0.3 ns or more, which the repair builds
from strings of sg13g2_buf_1 (913 of the 1,505 hold cells are buf_1, 450
dlygate4sd3). The ECO added 216. Flow timing: setup +0.617 ns, hold +0.082
ns at the fast corner. The change gains nothing, and the flow goes back to
run 025's 0.05 ns for the release (run 027).
