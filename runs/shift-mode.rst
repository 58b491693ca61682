Shift mode with scan_en free
============================

Up to commit 22c2de2, constraints/barinas_ltm_shift.sdc held scan_en at 1
with set_case_analysis on the port, and the functional SDC holds it at 0.
OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
sign-off's shift mode every register behind a clock gate had no clock, and
scan_en was a constant in both modes. Whether it settles at the SE pins
before the capture edge and holds after it was never checked on the
signed-off layout.

A three-cell netlist shows the choices (ICGx1_ASAP7_75t_L clocking one
SDFHx1, a second SDFHx1 on clk feeding its SI, scan_en on both SE pins and
the gate's SE; OpenSTA 3.1.0, SS Liberty, 10 ns clock, 2.0 ns input delay):

.. list-table:: Endpoints reported by report_checks -path_delay max
   :header-rows: 1

   * - scan_en
     - Gated flop SI
     - Flop SE pins
     - Gate SE
   * - held at 1 on the port
     - not timed
     - not timed
     - not timed
   * - held at 1 on the flops' SE pins
     - timed
     - not timed
     - timed
   * - free
     - timed
     - timed
     - timed

Holding the SE pins keeps the gates live but leaves scan_en untimed at
every flop's SE pin. From commit 403bf96 the shift mode leaves scan_en free and
times it as an input with the 2.0 ns budget of the other test ports. Every
scan flop is then timed through SI and D at 100 MHz, and scan_en to every
SE pin, clock gate and macro enable. No exception is added. The flow's own
shift check (flow/lib/check_mode.tcl) reads the SDC as it is.

Endpoints that the shift mode times, counted on full-16's placed database
with placement parasitics and ideal clocks at SS (report_checks -format end
over every endpoint, the SDC of 22c2de2 against that of 403bf96):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - scan_en held at 1 on the port
     - scan_en free
   * - all, setup and hold alike
     - 3,510
     - 44,118
   * - SDFH cells' D (scan flops and spare flops)
     - 2,131
     - 14,407
   * - SDFH cells' SI
     - 1,277
     - 14,407
   * - SDFH cells' SE
     - 0
     - 14,407
   * - clock gates' ENA and SE
     - 53 and 0
     - 53 and 53
   * - SRAM pins
     - 8 (write enables)
     - 740
   * - output ports
     - 40
     - 50
   * - reset synchronizer's first stage
     - 1
     - 1

On full-16's final database (6_final, with its SPEF and the propagated
tree, SS) the shift mode times 4,335 endpoints with scan_en held on the
port and 45,768 with it free. The tree stage split the 53 clock gates into
878 gate copies, and with scan_en held only their ENA pins were timed; free,
their SE pins are timed as well (878 and 878), with 14,407 each of D, SI and
SE on the SDFH cells, 740 SRAM pins and 50 output ports.

The count script is not part of the project: it reads the database, the SDC
and the parasitics into OpenROAD and counts the rows of report_checks
-format end at SS.
