024: hold at global routing with 0.05 ns in hand
===============================================

The ECO repairs hold on the extracted layout with 0.05 ns in hand, and flow
and sign-off agree there within 20 ps (run 016). Run 023's global routing
stage added 1,859 hold cells for its 0.1 ns margin, mostly on scan links that
read slower on the global routes than after extraction. This run repairs
hold at global routing with 0.05 ns, the ECO's margin.

================  ==============  ==============
Class             Run 023         Run 024
================  ==============  ==============
hold cells        2,437  27,318   2,615  25,761
all, no fill      38,879 654,292  39,057 652,757
================  ==============  ==============

The global routing stage found 926 endpoints under the margin and still
added 1,860 hold cells, and the ECO added 744 more for 26 endpoints that
missed on extraction. Fewer cells went in at global routing only where the
margin was met by fewer ends; where it was not, the repair strung buffers
as before. Flow timing: setup +0.299 ns (func, slow), hold +0.085 ns (fast),
no DRC fault. The cause of the scan links' hold cells was not the margin but
the links themselves, which run 025 takes up.
