Floorplan zones sized from the units' area
==========================================

Full-7's layout picture showed the west end of the setup zone and the east
end past the last macro nearly empty, and the middle zone dense. The zones
share the width that the macro columns leave (221 um) and were set by
estimate at 0.25, 0.45 and 0.30 (setup, middle, curve).

``scripts/unit_area.tcl`` measures the logic area of each zone's units on a
placed database. Registers keep their unit's name after flat synthesis, and
each gate takes the zone of most of its neighbours on nets of up to 40 pins,
which labels every cell in six passes. On the placement of commit 7acac18
with zones 0.25, 0.55 and 0.20:

.. code-block:: text

   unit_area: 13762 of 95474 cells named by unit
   unit_area: setup    4374.7 um2  30.5%
   unit_area: middle   7283.0 um2  50.8%
   unit_area: curve    2682.9 um2  18.7%

The curve path takes a fifth of the width, as its area does, and the middle
takes what the setup zone leaves. Both runs below are placements of the same
netlist (stages 1 to 3 only, estimated wires, the stall terms measured by
the worst path into any stall register):

.. list-table::
   :header-rows: 1

   * - Zones (setup, middle, curve)
     - Setup WNS
     - Stall terms
     - Utilization
   * - 0.25, 0.45, 0.30 (commit 9532a87)
     - -6.0 ps
     - +143.9 ps
     - 52.8%
   * - 0.25, 0.55, 0.20
     - +12.4 ps
     - +136.7 ps
     - 52.9%
   * - 0.15, 0.65, 0.20
     - +2.2 ps
     - +70.7 ps
     - 52.9%

A setup zone of 0.15 did not fill the west end either: the placer still left
the first 30 um nearly empty, pulled the setup logic further from the middle,
and cost the stall terms 66 ps. The setup zone therefore stays at a quarter.
The ends stay lighter than the middle because the placer's target density
(0.60) lies above the 53% utilization, so it leaves the surplus where the
fewest nets pull. The first row's placement carries the reciprocal stage of
9532a87 and the other two that of 7acac18, so the rows differ by that netlist
change as well; placement moves by tens of picoseconds between logically
equal netlists, and these are single runs.
