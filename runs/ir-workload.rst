IR drop with the SRAMs at their workload power
==============================================

The specification sets 1.8 mW per SRAM for the IR analysis, and the
sign-off configuration gives that figure as ``power.macro_mw`` in the locked
limits. The integration notes read it as the SRAMs' whole power, below the
2.8 mW that each draws on the workload, and so the drop on the workload was
taken to be unanalysed. The sign-off command adds ``macro_mw`` to the power
that the SRAM's Liberty model gives on the workload, however. Full-12's
sign-off run feeds each SRAM 4.62 to 4.70 mW in its drop analysis:

.. code-block:: text

   power/instances.tsv   u_mem_red_wgt.u_macro  fakeram_256x64  ...  0.0028975876048207283
   ir/VDD.tcl            "u_mem_red_wgt.u_macro" "0.004697587604820728"
   ir/VDD.log            Total power      : 8.83e-02 W
   note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The sign-off figure is therefore the larger case already. To give the drop
at the workload's power alone, signoff/barinas_ltm_workload.toml runs the
same analysis without the 1.8 mW. An included file cannot change a value
that another sets (``signoff validate`` refuses ``macro_mw = 0`` beside the
locked limits with "is already set, to another value, by an included
file"), so this configuration does not include the locked limits. It keeps
the drop limit (2%), the routing layers, the clocks and the port drivers and
loads as the locked file gives them, and the bump sources. It leaves out
the lock check, the goals and every other bar, so it is only run with
``--only ir``. If the locked clocks or port loads change, change them here
by hand too.

Both runs read full-12's database (commit d061988) at the typical corner.
The new one wrote to a scratch folder (OUT) and named full-12's build folder
(FULL12) with ``-D build``:

.. code-block:: text

   signoff run signoff/barinas_ltm_workload.toml --only ir -j 2 --out OUT \
     -D build=FULL12/barinas_ltm
   PASS  ir           2 of 2 items passed, 731 s
   drop/VDD  1.4424 % (at most 2), 10.1 mV at clkbuf_2_2_0_clk_regs (320.544, 56.43)
   drop/VSS  1.3491 % (at most 2), 9.44 mV at clkbalance_2_8110064 (391.716, 76.14)
   SIGNOFF PARTIAL barinas_ltm_workload (not signed off): 1 passed; not run: ...

``make ir-workload`` runs the same line on the build folder.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Per SRAM
     - Block power
     - VDD drop
     - VSS drop
   * - Sign-off (full-12's report)
     - 4.62 to 4.70 mW
     - 88.3 mW
     - 1.61% (11.3 mV)
     - 1.58% (11.1 mV)
   * - SRAMs at workload power
     - 2.82 to 2.90 mW
     - 70.3 mW
     - 1.44% (10.1 mV)
     - 1.35% (9.4 mV)

The other cells draw 41.82 mW in both runs, and the SRAMs' model 28.43 mW. Both rest on the SRAM's typical-only model and are estimates. No
run was made at the slow corner or with the SRAMs' power from any other
source.

The same analysis on full-13's database (commit 2c21049), from a checkout
of f27a00a with 4 cores:

.. code-block:: text

   signoff run signoff/barinas_ltm_workload.toml --only ir -j 4 --out OUT \
     -D build=FULL13/barinas_ltm
   PASS  ir           2 of 2 items passed, 640 s
   drop/VDD 1.2704 % (at most 2), 8.89 mV at clkbuf_6_50__f_clk (320.544, 65.61)
   drop/VSS 1.394 % (at most 2), 9.76 mV at clkbuf_6_61__f_clk (391.824, 60.48)

against 1.43% and 1.59% in full-13's sign-off run, with the SRAMs at 2.82
to 2.89 mW alone and 4.62 to 4.69 mW there.
