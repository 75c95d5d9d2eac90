Run 001: cell count and the choice of DATA_WIDTH
================================================

The first synthesis of the whole block ran at the planned DATA_WIDTH of 16 and
then at 12 to 15, with the flow's synthesis step (``make synth
DATA_WIDTH=W``, slow corner, scan flops not yet swapped in), on the RTL of
commit bd1a06d plus the constant-slice writes of the accumulator and the peak
unit.

=====  =========  ==================  ==============
W      instances  buffers from ABC    without them
=====  =========  ==================  ==============
16     37,941     1,334               36,607
15     36,137     1,235               34,902
14     34,403     1,273               33,130
13     33,197     1,258               31,939
12     31,612     1,199               30,413
=====  =========  ==================  ==============

Counts include the seven SRAMs. The floorplan stage removes the buffers that
synthesis adds, so the column without them is the size of the logic.

The plan's unit estimates added up to about 30,000 at W = 16. The real count is
about 6,600 higher, mostly in pda_product (about 11,500 cells against 6,500:
the two 16 x 16 conjugate-product multipliers, the taper multipliers and the 448
accumulator flops, none of which shrink with W) and pda_refit (about 5,800
against 2,200: four sets of 224-bit start values).

W = 12 comes nearest the estimate of 31,000 in both columns, so DATA_WIDTH is
12. The reference model's tests hold the estimates to the injected errors at
W = 12 as well (0.5%, 2% and 5% for the quadratic, cubic and quartic terms), and
the weak-input case needs a gain shift of 12 at this width, where 8 served at
16.
