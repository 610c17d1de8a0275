B1's edits on a placement of 1129fab (b1_connect_1129fab)
=========================================================

``1129fab`` makes A0 keep the nets that B1's edit list taps, and the edit
list taps them by name. This record holds the checks of that edit list on a
placement of the same RTL. The layout was connected only: no B1 layout was
routed, and no timing was run on it.

Placement
---------

``make place`` in a worktree whose RTL equals ``1129fab`` (its own build
folder, 8 threads): 58,155 logic cells and 14,190 flops at synthesis,
setup at SS +1.3 ps on placed estimates, 50.8% utilization on the L, 68,442
cells. Sign-off's rtl check on that synthesis netlist (the trial of
runs/rtl_check_trials.rst) passes, 6 of 6 items in 873 s.

Connection
----------

``make b1-connect BUILD=X`` with ``X/larimar_umh/final.odb`` linked to that
``place.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spare cells listed
     - 33
   * - Spare cells of the admission change
     - 22 (20 gates, 2 flops)
   * - Spare cells of the flag change
     - 11 (9 gates, 2 flops)
   * - Pins rewired
     - 14: ``admit``'s D, the commit OR gate's input from the QN of
       ``admit``, and the four loads each of ``u_config.value[31]``,
       ``value[0]`` and ``value[1]``
   * - Spares passed over for the reach
     - 2

Every tap was found. ``reads_open_zero``, ``lines_after``, ``reset[3]``,
``reset[4]``, ``config_write``, ``address_identifier``, ``address_status``
and ``value`` are taken by name, and the rest at register pins.

Checks of the connected layout
------------------------------

- ``make b1-connect-equiv``: sign-off's equiv check (``signoff run
  signoff/larimar_umh_b1.toml --only equiv``) on an unplaced database of
  ``connected.v`` against B1's synthesis of the patched RTL: PASS, 6 of 6
  items, 83 s.
- The same two targets with ``B1_EDITS=tests/cases/b1_edits_wrong_id.tcl``,
  whose ID bit 1 is ORed with the inverted address-0 decode: equiv FAIL,
  205 of 14,399 registers' next states differ. So the check sees a wrong
  edit.
- ``scripts/b1_spares.py --edits eco/b1_edits.tcl place.def
  connected.def``: every rule passes (added, removed, moved, resized,
  rewired, rerouted, over, edits).
- ``scripts/check_floorplan.py --def connected.def --start-def
  5_1_start.def --flow flow``: all rules pass; 2,394 spare cells, 33 in use,
  free spares 2.81% of the cell area, worst reach 24.4 um (an AO22).

Before ``1129fab``
------------------

The edit list of ``32e01e3`` found taps by gate kind. On the CTS database of
``5113bb1`` it stopped at the first ``reads_open == 0`` tap (no AND4 takes
the four ``reads_open`` QN pins: synthesis formed the net as a NAND2 of one
QN and an AND3 of the other three). With only ``reads_open_zero`` kept, it
stopped at the AO21 of the borrow into bit 2 of L; with L and the resets kept
as well, at the NAND2 that had formed ``value[31]`` (an INV drove it) and
the commit gate (an OR4, where earlier netlists had an OR5).
