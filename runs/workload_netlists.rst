Sustained workload on the RTL and on the final netlists
=======================================================

The bench's ``workload`` case runs the sustained workload of the specification through ``sunny_rib_tb`` and compares every factor and every scaled LLR with the reference model's, then reports the fixed latencies. Sign-off's ``bench`` check runs it on the RTL, and its ``gatesim`` check on the synthesised and the final netlists, each from four initial states (seeds 1 to 3 and all ones). The figures below come from those logs.

.. list-table::
   :header-rows: 1

   * - design simulated
     - run
     - LLRs per core cycle
     - LLR latency (cycles)
     - factor latency (cycles)
     - rx word to FFT word (samples)
   * - RTL
     - top sign-off ``bench``, database of the top's ECO run 2 (runs/top_third_pass.rst)
     - 16.000
     - 5
     - 568
     - 257.059 to 257.291
   * - partition final netlist in all four copies, top in RTL
     - partition sign-off ``gatesim``, final, commit 580402f (SIGNOFF PASS)
     - 16.000
     - 5
     - 568
     - 257.059 to 257.291
   * - top final netlist, partitions in RTL
     - top sign-off ``gatesim``, final, database of the top's ECO run 2
     - 16.000
     - 5
     - 568
     - 257.059 to 257.291
   * - limit
     -
     - at least 16
     - at most 6
     - at most 1,024
     - 256 to 258

Every case of the bench passed on the synthesised and final netlists at both levels from all four initial states (24 of 24 items at each level). The two levels' final netlists were not simulated together in one run: sign-off takes the other level from its RTL. ``make check-scan-shift`` does put both final netlists together, for the scan chains only.
