Capacitance of the global-route estimate against extraction
===========================================================

The requirement asks that the global-route estimate, with per-layer R and C
fitted to OpenRCX on this block, put each net's capacitance within 10% of
extracted on 90% of the nets over 20 um. ``correlation-rc`` measured 58.0% on
run 12. We repeated the measurement on a layout of 91e52a9, built with the
flow as it stands, against the sign-off command's own extraction of it at SS
(``signoff run ... --only parasitics``), and found the same figure:

.. code-block:: text

   CORRELATION RC 26431 nets over 20 um, 58.0% within 10% (required 90%), 79 rewired nets left out
   CORRELATION RC estimate/extracted: median 1.033, 10% below 0.887, 10% above 1.220

What is compared
----------------

Both sides count the same capacitance:

* The estimate and the extraction both write ``PIN_CAP NONE``, so neither
  holds pin capacitance.
* Each extracted net's total is its grounded capacitance plus every
  coupling capacitance to its neighbours at full value, to within rounding.
  The estimate has no couplings, so the per-layer values stand for both.
* Neither side gives vias any capacitance. The rules of the kit hold none.
* The kit has one set of extraction rules, so SS and TT are the same file.
  The flow's own extraction is 8% higher per net (median), which is why the
  check reads the sign-off extraction.
* 79 nets that the ECO rewired keep their names but not their pins, and
  are left out. Clock nets have no global-route estimate and are not
  compared.

Where the error comes from
--------------------------

The ratio of estimate to extraction was split by the net's main layer, its
global-route length, the coupling share of its extracted capacitance, and
its neighbour occupancy. Neighbour occupancy is the share of the net's drawn
wire in its layer's own direction that has another net's wire on the next
track, taken from the final DEF and averaged over both sides. These splits
were made from the DEF and the SPEF files by a one-off script, which is not
kept in the project.

===================  ======  ======  =====  =====  ==========
Neighbour occupancy  Nets    Median  10%    90%    Within 10%
===================  ======  ======  =====  =====  ==========
0.00 to 0.18         5,287   1.150   0.984  1.349  33.2%
0.18 to 0.31         5,286   1.065   0.936  1.223  57.8%
0.31 to 0.43         5,286   1.018   0.886  1.164  65.5%
0.43 to 0.56         5,286   0.997   0.862  1.135  66.7%
0.56 to 1.00         5,286   0.970   0.836  1.101  67.0%
===================  ======  ======  =====  =====  ==========

===================  ======  ======  =====  =====  ==========
Coupling share       Nets    Median  10%    90%    Within 10%
===================  ======  ======  =====  =====  ==========
under 30%            1,115   1.149   0.968  1.349  33.8%
30 to 40%            2,596   1.134   0.971  1.316  37.8%
40 to 50%            4,932   1.080   0.934  1.256  51.2%
50 to 60%            7,620   1.024   0.897  1.186  65.4%
60 to 70%            7,767   0.997   0.860  1.152  64.5%
70% and over         2,401   0.969   0.814  1.115  61.1%
===================  ======  ======  =====  =====  ==========

===========  ======  ======  =====  =====  ==========
Main layer   Nets    Median  10%    90%    Within 10%
===========  ======  ======  =====  =====  ==========
M2           750     1.108   0.984  1.356  46.0%
M3           4,716   1.034   0.912  1.189  65.2%
M4           8,202   1.088   0.968  1.270  52.8%
M5           4,893   0.952   0.800  1.114  56.1%
M6           6,476   1.025   0.903  1.226  61.7%
M7           1,394   0.945   0.812  1.070  61.3%
===========  ======  ======  =====  =====  ==========

=================  ======  ======  =====  =====  ==========
Global route (um)  Nets    Median  10%    90%    Within 10%
=================  ======  ======  =====  =====  ==========
20 to 40           10,015  1.058   0.883  1.264  49.6%
40 to 80           9,649   1.039   0.901  1.208  60.1%
80 to 160          6,346   0.999   0.879  1.156  67.2%
over 160           421     0.984   0.900  1.199  74.3%
=================  ======  ======  =====  =====  ==========

The routed wire per gcell of the net's own layer sorts the nets the same
way, but less sharply (median 1.094 in the emptiest fifth, 0.998 in the
fullest).

Coupling is 56% of an extracted net's capacitance (median). On nets that
run more than 80% on one layer, the extracted capacitance per um of M4, M5
and M6 rises from 0.14 to 0.15 fF/um in the fifth with the fewest
neighbours to 0.22 to 0.24 fF/um in the fifth with the most, so a layer
has no single unit value. The two sources of error were separated on the
same nets:

==============================================================  ==========
Model of each net's capacitance                                 Within 10%
==============================================================  ==========
drawn lengths by layer, best per-layer table                    42 to 52%
drawn lengths by layer, per-layer C and a term in occupancy      97.7%
estimated lengths by layer, per-layer table fitted to them       61 to 64%
estimated lengths by layer, with the drawn occupancy term        77.0%
estimated lengths, the router's own crowding factors, fitted     62 to 66%
the router's forecast from the extraction rules, best scale     64.3%
==============================================================  ==========

The range is least squares to the best share found by search. The
estimated lengths are those that the estimate itself prices (the taut
global routes). Against the drawn routes they are 15% longer (median net),
only 40% of the nets are within 10% in length, and a third of a net's wire
lies on another layer:

=====  ========  ==============  =====
Layer  Drawn um  Estimated um    Ratio
=====  ========  ==============  =====
M2     110,719   190,085         1.72
M3     179,360   254,295         1.42
M4     360,780   419,631         1.16
M5     253,246   188,005         0.74
M6     378,900   405,812         1.07
M7     118,367   148,716         1.26
=====  ========  ==============  =====

These errors are not independent of the coupling. Global routes run longest
against the drawn wire where the routing is crowded (correlation 0.52 with
the extracted excess over a per-layer model), so the estimate on global
routes does better than any per-layer table on the drawn lengths.

Our reading is that the spread comes from coupling to neighbours, which a
per-layer value can't follow. On this block no per-layer table reaches 90%,
even on the drawn routes. On the global routes the best per-layer table reaches
about 64%, and the band that holds 90% of the nets is about 19%. Nets on
the SRAM data pins and the 256-bit ports (2,009 nets) are 9% of the nets
that miss, so a wider-spaced rule for those buses would gain a few points at
most.

A fit on the estimated lengths
------------------------------

The table was fitted on the drawn lengths, while the estimate prices the
global routes, which put far more wire on M2 and M3 and less on M5. That
left a bias by layer (M2 +11%, M4 +9%). As a fourth attempt, a fit took each
net's length on each layer as the estimate measures it, from six estimates of
the global routes with 1 fF/um on one layer each, and minimised the absolute
relative error, because least squares answers the spread with values 3 to 5%
low. Resistance stayed fitted on the drawn wires. Fitted on the global routes
and final layout of 91e52a9 and the sign-off extraction of it at SS, it
reached 63.2%. Fitting on one half of the nets and testing on the other gives
the same share (63.5% and 62.9%).

The new table was then tried on two layouts of its own, built from a clean
start with it at place seeds 1 and 2 (the second only for this test) and
extracted by the sign-off command in the same way:

=========================  ==================  ======  ==========  ======  =====  =====
Layout                     Table               Nets    Within 10%  Median  10%    90%
=========================  ==================  ======  ==========  ======  =====  =====
91e52a9, old table         fitted on drawn     26,431  58.0%       1.033   0.887  1.220
91e52a9, old table         fitted on estimate  26,431  63.2%       0.991   0.864  1.154
new table, seed 1          fitted on drawn     25,188  54.4%       1.043   0.888  1.236
new table, seed 1          fitted on estimate  25,188  60.7%       0.999   0.863  1.165
new table, seed 2          fitted on drawn     25,545  53.9%       1.050   0.898  1.255
new table, seed 2          fitted on estimate  25,545  61.7%       1.006   0.878  1.180
=========================  ==================  ======  ==========  ======  =====  =====

The second row is the table on the routes it was fitted to. Fitted again on
the seed 1 layout, the table moves by 2.5% at most and does no better on
that layout's own nets (60.7% against 61.0%). This is as far as a per-layer
table goes there, and on both new layouts the residual still falls from
about 1.13 to 0.90 to 0.92 across the fifths of neighbour occupancy.

The placement estimates price the layers too, so the new table gives
another placement from global placement on:

==================  ============  ==============  ========  ==============
Layout              Global route  Detailed route  ECO       Overflow edges
==================  ============  ==============  ========  ==============
91e52a9, old table  -77.6 ps      -5.6 ps         +8.1 ps   453
new table, seed 1   -132.4 ps     -60.5 ps        -14.0 ps  605
new table, seed 2   -57.2 ps      -22.9 ps        -6.9 ps   142
==================  ============  ==============  ========  ==============

Both new layouts end on a scan enable path into an SE pin, the path that
run 12's sign-off run missed by 6.1 ps. Three draws can't tell the table's
effect on timing from the spread between placements.

Not adopted
-----------

The flow keeps the table fitted on run 9's drawn lengths. The fit on the
estimated lengths gains five points and moves the placement, and neither
reaches 90%, so its scripts were not taken into the project. The check still
fails, and will fail with any per-layer table on this block. The requirement needs either an estimate that knows the coupling
(the drawn occupancy alone took it to 98% on drawn lengths, but the global
route doesn't know it) or a looser figure. Resistance is still fitted on
drawn lengths, so its correlation on global routes was not looked at.
