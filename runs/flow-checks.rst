Flow checks on bad inputs
=========================

The flow stops on an unconstrained endpoint, an SDC query that matches nothing, an illegal macro and an unconnected supply pin, and ``scripts/check_floorplan.py`` holds the placed database to the floorplan and scan targets.
Each was run once on a bad input made from the databases of place-3 and place-4, in an ORFS ``make run`` session with the project's ``flow/config.mk``, so that the libraries and settings were those of the flow.
The bad inputs are in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flow/check_constraints.tcl``, endpoints
     - ``3_place.odb`` loaded with ``tests/cases/clocks_only.sdc`` (clocks only)
     - ``Warning: There are 11226 unconstrained endpoints.`` then ``[ERROR FLW-0943]``, exit 2
   * - ``flow/check_constraints.tcl``, SDC queries
     - ``tests/cases/unmatched.sdc``: the functional SDC and a bound to a pin that does not exist
     - ``[WARNING FLW-0941] ... get_pins u_front/leg_q_reg/D matches nothing`` then ``[ERROR FLW-0942] 1 SDC queries match nothing``, exit 2
   * - ``flow/macros.tcl``
     - the floorplan plan with ``tests/cases/overlapping_macro.tcl`` appended: one macro moved onto another, one moved by 1 nm
     - two ``FLW-0924`` overlaps and ``[WARNING FLW-0923] macro u_front/g_price\[1\].u_sram/u_sram at 59185 2160 is off the placement grid``, then ``[ERROR FLW-0925] 3 macro placement faults``, exit 2
   * - ``flow/check_supply.tcl``
     - ``2_4_floorplan_pdn.odb`` after ``tests/cases/open_macro_supply.tcl`` removed the M4 to M5 vias of one macro
     - ``[WARNING PSM-0039] Unconnected instance g_lane\[0\].u_lane/g_bank\[0\].u_state/u_sram/VDD`` then ``[ERROR PSM-0069] Check connectivity failed on VDD.``, exit 2
   * - ``scripts/check_floorplan.py``
     - ``3_place.odb`` after ``tests/cases/floorplan_faults.tcl``: a lane macro moved into the northern keep-out and turned to face west, ``leg_valid`` moved to 142.74 um, one scan input disconnected, one M7 band removed
     - FAIL on macro keep-out, macro orientation, pin sides (``leg_valid at 142.74 um is above 116.21 um``), scan chains (``chain 4 branches or breaks after 348 flops``) and routing layers (``M7 bands do not reach both die edges``), exit 2

The same checks passed on the unchanged databases, and in every flow run since place-2 (``FLW-0944``, ``FLW-0926``, ``FLW-0952``, ``check_floorplan: PASS``).
In place-1 the scan swap stopped the flow on a real fault of its own kind, a functional flop without a scan twin (``FLW-0912``, see trial-placement).

The sessions loaded the database with ORFS's ``load.tcl`` and then sourced the check, for example:

.. code-block:: none

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk RESULTS_DIR=... run \
        RUN_SCRIPT=driver.tcl SDC_FILE=tests/cases/clocks_only.sdc

with ``driver.tcl`` holding ``source $::env(SCRIPTS_DIR)/load.tcl``, ``load_design 3_place.odb clocks_only.sdc`` and ``source flow/check_constraints.tcl``.
``scripts/check_floorplan.py`` reads the database named by ``CHECK_ODB`` and otherwise ``3_place.odb`` of the build.
