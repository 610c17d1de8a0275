The rtl check on synthesis netlists (rtl_trials)
================================================

Sign-off of route_v16 (signoff_v19 at ``e7acce1``, signoff_v20 at ``5434af5``)
failed the rtl check with the same items both times: 3 outputs
(``event_data[1]``, ``[6]``, ``[7]``) and 1,836 of 14,341 registers reported
different from the RTL, 288 RTL registers and 112 final-netlist registers
without a partner, and registers of the same name (``u_search.queue_tail``,
``u_merge.context_timed_out``) listed on both sides. In the same runs equiv
proved the final netlist equal to the synthesis netlist and gatesim passed
24 runs. route_v15 (RTL ``bb9b09a``, signoff_v18) passed the check.

To find which part of the RTL the check failed on without building a layout,
each RTL below was synthesised with ``make synth`` (flow/synth.tcl unchanged),
turned into an unplaced database by scripts/netlist_odb.tcl, and judged alone
with ``signoff run signoff/larimar_umh.toml --only rtl -D stage=trial``
(signoff 1.6d).

.. list-table::
   :header-rows: 1

   * - RTL
     - rtl check
     - Time
   * - ``bb9b09a`` (route_v15's RTL, checkout ``4df666c``)
     - PASS, 6 of 6 items
     - 525 s
   * - ``726b093`` (route_v16's RTL, repair of ``1e7552e``)
     - FAIL: the same 3 outputs, 1,855 of 14,169 registers, 293 and 114
       registers without a partner
     - 581 s
   * - ``726b093`` with ``reads_open`` back to a count (mask taken out)
     - FAIL, as the line above
     - 601 s
   * - ``726b093`` without the ``waiting`` term in the timer's restart
     - PASS, 6 of 6 items
     - 745 s
   * - ``7d68679``: ``waiting`` decoded from ``pending_context`` and the
       context field of ``net_read_request``
     - PASS, 6 of 6 items
     - 700 s
   * - ``5113bb1``: ``7d68679`` with the picked read's size registered in
       ``pick_flits`` (design review E4)
     - PASS, 6 of 6 items
     - 658 s

The third and fourth lines are trial edits only, and the fifth line's RTL is
``7d68679``, which keeps the change. Without the ``waiting``
term the design is the one that design review M5 faults, so it was not
kept. The kept change removes the two one-hot registers
``pending_select`` and ``request_select`` (6 flops each, neither reset, one
on the pending register's gated clock) and forms the same mask from
registers that already hold the context's number: at a commit
``pick_select`` is one-hot at ``pick``, so ``pending_select`` always equalled
the decode of ``pending_context``, and ``request_select`` the decode of the
request's context field. Synthesis of ``7d68679`` gives 58,177 logic cells and
14,210 flops (was 58,245 and 14,222 in signoff_v20's synthesis figures), and
of ``5113bb1`` 58,262 and 14,190. All 12 testbench
runs of scripts/run_bench.sh pass on both, read_races with its three phases,
and the B1 patch applies with ``make b1-patch-check``.

B1's patched RTL of ``5113bb1`` (``make b1-synth``) was judged the same way
against its own synthesis netlist, with ``signoff run
signoff/larimar_umh_b1.toml --only rtl`` and ``-D b1`` set to a folder that
held that netlist's database and B1's design description: PASS, 6 of 6
items, 706 s.

Not found: why the check reported the registers as different with the two
one-hot registers in place. No own equivalence check was run against it, so
whether that netlist differed from its RTL anywhere is not shown either
way; gatesim passed on it.
