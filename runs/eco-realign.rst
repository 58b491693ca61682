ECO: grid frame realignment in metal
====================================

Release 1.2 connects spare cells of release 1.1's routed database (full-13)
so that the block realigns its grid frame on s_grid_tlast. The RTL and bench
changes are patches in eco/, and the layout change is a script on full-13's
6_final.odb. Run full-14 built both: the base stages from an empty build
folder, then the ECO and the sign-off of both configurations in one
``make signoff``.

Layout
------

eco/edit.tcl finds the grid input unit's registers by name and the nets to
tap by tracing from them. Synthesis had merged the unit's reset with NOT
closing into one AND2x4 that feeds both the count's upper bits and
s_grid_tready, so drop clears only grid_count[0] and pin_valid, whose D
gates take the reset on pins of their own (doc/design_review.rst, case 25).
The nearest complete spare group to the unit is spare_setup3, 48 um west of
it across the red_rhs macro.

::

   eco: reset_n is net7688
   eco: open_term is _043272_
   eco: spare group spare_setup3
   eco: hold buffers from spare_setup1
   eco: valid is net11589, scan_en branch net7972
   eco: 22 nets changed

The router moves neighbouring wires whatever their wire type or dont_touch
mark. eco/route.py therefore reads the edited design from its DEF into a
scratch session and turns every other signal net into special wiring of the
same shapes (95,804 nets, 2,296,491 shapes). Only the 22 changed nets are
then routed, on M2 to M5, and eco/splice.py copies their wires path by path
into the edited database. Every other wire stays exactly as full-13 drew
it.

Three tool faults came up on the way:

* With the scratch session read from the database, detailed routing ended
  with signal 11 in dbITerm::setAccessPoint while writing access points.
  Read from the DEF, it finishes.
* The database keeps full-13's global-route guides, and the router stopped
  on an M6 guide (DRT-0155). The guides of every net are cleared first, and
  global routing needs the clock range set too (-clock M2-M5), because it
  routed a changed net on M6 with the stored clock range M4-M7.
* The router does not apply end-of-line and corner rules against special
  wiring. Trial eco-1 reported 0 violations in the scratch session, and
  sign-off's routing check of the spliced database then found 13 markers
  between new and kept wires (Corner_Spacing on M2, M3 and M5, EOL
  keep-out and spacing on M4).

eco/check_route.tcl now runs the router's rule checker (drt::check_drc) on
the spliced database over the box of the changed nets, and each marker that
names a changed net becomes a keep-out box for a second pass. Full-14 shows
the loop:

::

   eco: routing pass 1
   eco: marker on M3 at 53.8020 82.9900 next to a changed net
   ...
   eco_route_markers 8
   eco: routing pass 2
   eco: 8 keep-out boxes from earlier passes
   eco_route_markers 0

The first layout tapped tvalid on net68 and scan_en on net7966, which ran on
M6, and routed again on M2 to M5 they lost two VIA56. The taps are now chosen
among nets whose wires stay within M2 to M5, so M6 to M9 are held. M1 cannot
be held: each of the 21 new pin connections lands a VIA12 whose bottom
enclosure is M1 metal (case 26).

Timing
------

Before routing, on placement estimates, the path from s_grid_tlast into drop
read +29.2 ps of hold at FF with the three hold buffers. With the port's
buffer alone the extracted path had missed hold at FF by 12.0 ps, because
the spare flop's clock arrives 28 ps after the port's reference. The
extracted figures of full-14 are in the table below.

Results
-------

Full-14 signed off both configurations at 50c21d1. Release 1.1's column is
the base configuration of the same run, whose figures equal full-13's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (base)
     - Release 1.2 (ECO)
   * - Verdict
     - SIGNOFF OPEN, 27 pass, mutants open
     - SIGNOFF OPEN, 28 pass, mutants open
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets routed again
     -
     - 22 (goal: at most 22)
   * - Frozen items
     -
     - base_layers, pins, outline, ports, M6 to M9: 0 changes
   * - Setup at SS
     - +27.8 ps
     - +27.8 ps
   * - Hold at FF, TT, SS
     - +10.4, +18.0, +19.5 ps
     - +10.4, +18.0, +18.9 ps
   * - Worst slew (FF), capacitance
     - 285.9 ps, 16.62 fF
     - 285.9 ps, 16.62 fF
   * - s_grid_tlast to drop, setup at SS / hold at FF
     - no path
     - +339.7 / +27.6 ps
   * - s_grid_tuser through closing to drop, setup at SS
     - no path
     - +134.5 ps
   * - Router markers in the sign-off routing check
     - 0
     - 0 (13 on trial eco-1, before the keep-out pass)
   * - Synthesized cells
     - 80,064
     - 80,791 (patched RTL)
   * - Mutants caught
     - 25 of 30
     - 25 of 30, the same survivors
   * - Own checks
     - 7 of 7 pass
     - 7 of 7 pass, drop held at 0 for 2,482 shift clocks

The hold at SS moved from +19.5 to +18.9 ps on the same path from
scan_in[5], which the ECO does not touch. The drop flop joins the port
registers (379 against 378), but their mean clock arrival moved by less than
0.001 ps, so that is not the cause; the change was not traced further. The
worst hold at FF and TT is the same path and figure as before.

.. image:: full-14-eco.png

The picture (eco/eco_png.py on the ECO's DEF) frames the changed nets:
used spares in red, wires by layer (M2 blue, M3 green, M4 orange, M5
magenta), the red_rhs macro in grey. The group sits in the nearly empty
west end, so the nets to the grid input unit cross over the macro's north
side.

Not run or not checked
----------------------

* Scan patterns cannot test the realignment gates, because drop is in no
  chain and is 0 at every capture.
* The keep-out loop is bounded at four passes and needed two. A change with
  more nets may need more, and the loop then stops the flow.
* M6 is held because the chosen taps stay below it; a later change that
  must tap a net on M6 will change M6.
