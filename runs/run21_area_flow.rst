Run 21: area recovery in the flow, on the release 1.0 RTL
=========================================================

Release 1.1 must take the standard-cell area of the final layout from
28,174 um2 (run 20) to 25,900 um2 or less. Before any RTL change we read
where run 20's area went, by the instance names that each stage gives its
cells:

==========================  =========  ======  ===========================================
Cells                       um2        Count   Where they come from
==========================  =========  ======  ===========================================
scan flops                  14,805     40,552  synthesis, swapped for their scan twins
synthesized logic           9,459      84,825  synthesis
hold buffers                1,070      13,609  hold stage and the ECO, 8,630 chains on SI pins
scan enable tree            948        5,169   placement, leaves of 16 sinks on BUFx8
setup repair                1,156      16,393  ``rebuffer`` and ``remap`` cells
clock tree                  400        2,633   clock tree stage
other repair and ports      336        3,147   fan-out, slew, port buffers
==========================  =========  ======  ===========================================

Two items stood out. The scan enable is held constant in both modes, so its
tree had no timing to meet, yet it was built for slew as if it had. And most
hold buffers sat on shift paths: a chain stitched by location before the
clock tree passes between leaves of the tree about 26,000 times, and on the
clock tree stage's database 4,398 of 40,530 SI pins had less than the 10 ps
hold margin, against 10 of the 14,507 shift paths that stay on one leaf.

Changes
-------

* The scan enable's leaves take up to 48 sinks within 40 um on BUFx4, in
  place of 16 within 20 um on BUFx8.
* Once the clock tree stands, each chain is stitched again as a run of clock
  leaf groups, in the order of the first stitch, with its first and last flop
  in place. Leaf changes along the chains fall from about 26,000 to about
  4,000, and the SI pins under the hold margin from 4,428 to 216 (measured on
  run 20's clock tree database). The new shift nets are repaired for slew in
  the same stage.
* Full and half adders between a port and its first or last register are
  split into plain gates (32 adders), for ``check-liberty`` (below).

Cells of one copy driving the other
-----------------------------------

While reading the layout we found that timed global placement rebuilds the
inverter trees of nets that feed both lockstep copies, and keeps one copy's
inverter as the root for both. The release 1.0 layout has 105 nets, and 141
cells, through which a cell of one copy drives the other copy's logic, for
example ``u_check._07553_`` driving ``u_main._07553_``. The equivalence check
cannot see this, and the separation check of release 1.0 counted nets
joining both copies without judging their drivers. A fault in such a cell
reaches both copies alike, which the comparator does not detect. The
separation check now fails on any cell of one copy that drives the other
through logic alone, and run 20's layout fails it with 141 cells.

We tried the router's option that forbids every logic rebuild and inverter
removal: the layout then missed by 66 ps at placement, 40 ps after repair and
70 ps at global route (TNS -988 ps), so that option was dropped. The fix kept
is structural: at the floorplan, each net that feeds both copies (1,154
nets) reaches each copy through a buffer of its own, named into that copy and
kept from repair. The rebuilt trees then stay inside one copy. Run 21 has no
cell of one copy driving the other.

Stages
------

=================  ========  ========  =======  ========================================
Stage              WNS ps    TNS ps    hold ps  Note
=================  ========  ========  =======  ========================================
synthesis          -40.0               +1.1     as run 20
floorplan          -109.0    -9,781    +10.2    1,154 nets buffered for each copy
global placement   -203.9    -10,019   -6.9
placement          +35.9     0         +24.9
clock tree         -87.8     -563      -30.7    chains restitched by clock leaf
repair             +31.8     0         -31.4
hold               -1.4      -1.4      +10.0    misses its margin (0 ps)
global route       -33.5     -59.2     +4.1     85 gcell edges over the held-back
                                                share; misses its margin (-20 ps)
detailed route     +6.9      0         +6.2     no router marker
ECO                +7.0      0         +6.2     no router marker
=================  ========  ========  =======  ========================================

The run used ``STAGE_MARGINS=report``. Two paths miss at the hold and global
route stages, into the data pins of a data bank through hold buffers (for
example ``u_main.encode_valid_q`` to ``u_cache.g_bank[0]`` pin ``wd_in[56]``),
and the detailed route and ECO close them.

Area
----

================================  ==========  ==========
Cells of the final layout (um2)   Run 20      Run 21
================================  ==========  ==========
scan flops                        14,805      14,810
synthesized logic and buffers     9,459       9,683
setup repair                      1,156       987
hold buffers                      1,070       359
clock tree                        400         486
scan enable tree                  948         247
other repair and ports            336         316
total                             28,174      26,888
================================  ==========  ==========

The 1,286 um2 saved (4.6%) leave 988 um2 to the RTL change. The copy buffers
cost 168 um2 of the synthesized logic row.

Checks on run 21
----------------

* ``make check-liberty``: passes at SS, TT and FF. The SS miss of run 20 on
  ``apb_pwdata[25]`` is gone, because no adder lies on a port path.
* ``make lockstep-separation``: passes, no cell of one copy drives the other;
  both planted cases fail as they must.
* ``make scan-sim`` on the final netlist: all 16 chains shift as restitched.
* ``make check-floorplan``: passes.
* Equivalence of the globally placed netlist with the adders split: exit 0.

Not run on this layout: the whole sign-off command and the other own checks.
