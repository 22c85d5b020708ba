==========================
CI through the scan stage
==========================

CI ran the floorplan check at the floorplan and global levels only. Its
chain checks, and the rule that every legalized cell is clear of the macro
halos, belong to the scan level, which only the full build reached. No CI
step read the settings ``scan_chains`` and ``ring_chain``, and even at the
scan level the chain check compared the database with the settings, so
settings that moved the ring chain together with the flow would pass.

We took CI's flow (``make ci-flow``) through detailed placement and the
scan stage with the check at the scan level, held the chain settings to the
specification's plan at every level (section Scan and clock gating: 16
chains, the ring flops alone on chain 15), and added failing cases for
chains to ``tests/test_check_floorplan.sh``.

Failing cases before and after
==============================

Both columns ran the new test on the same floorplan and scan databases of
CI's flow, the first with the check of commit b4c2b93 and the second with
the check of commit eaa734c.

=============================================  ===============  ===============
case                                           old check        new check
=============================================  ===============  ===============
flow settings, floorplan and scan levels       accepted         accepted
four floorplan cases (sides, halo, banks,      rejected         rejected
start utilization), floorplan level
``ring_chain`` 14, floorplan level             **accepted**     rejected
``scan_chains`` 15, floorplan level            **accepted**     rejected
``ring_chain`` 14, scan level                  rejected         rejected
``scan_chains`` 15, scan level                 rejected         rejected
last ring flop moved into chain 0, scan level  rejected         rejected
test exit status                               1                0
=============================================  ===============  ===============

The old check already rejects the broken settings at the scan level, but
CI never ran that level. The new check's complaints:

.. code-block:: text

   FAIL ring_chain is 14, planned 15
   FAIL chain 14 is clocked by clk, planned ring_clk
   FAIL chain 15 is clocked by ring_clk, planned clk
   FAIL scan_chains is 15, planned 16
   FAIL 21222 flops in chains, 21309 scan flops placed
   FAIL chain 0 is clocked by ring_clk clk, planned clk

CI run
======

``.ci/run`` on a clean clone of commit eaa734c, with an empty HOME and a
bare environment: 9 steps passed, 0 failed, in 1122 s. The previous
landing's CI took 857 s. The flow now starts in the background beside the
model, function and four-state steps and is the longest branch. It ended
13.6 minutes after the start, and the early sign-off and the two failing
case scripts took 5 minutes more. The OpenROAD stages below ran on 8
threads (GNU time's wall time and peak resident size).

=====================  ======  ============
CI flow stage          time    peak memory
=====================  ======  ============
synthesis              146 s   1.0 GB
floorplan              15 s    0.8 GB
power grid             33 s    0.9 GB
global placement       103 s   1.5 GB
detailed placement     351 s   1.8 GB
scan                   117 s   2.0 GB
=====================  ======  ============

Global placement runs without its timing-driven passes in CI, so the
detailed placement's setup repair has more to do than in the full build
(328 to 351 s against 90 s). The scan level on CI's database:

.. code-block:: text

   PASS 16 scan chains with their ports, ring flops on chain 15
   PASS every cell placed and clear of the macro halos
   PASS every scan flop and clock gate has SE on scan_en
   PASS 16 chains of 1414 1415 1415 1415 1415 1414 1415 1415 1415 1415 1414 1415 1415 1415 1415 87 flops, one clock each, ending clear of synchronizers

Not checked in CI
=================

The clock tree stage restitches every chain over the same flops and ports
(``flow/scan_order.tcl``). That restitch is checked only by ``make
signoff``'s scan shift simulation of the final netlist. The other settings
of the floorplan (pin sides, halo, bank orientation, utilization, routing
layers) are held to the database, not to the documents, so a change of such
a setting that the flow follows also passes CI.
CI's early sign-off still reads the global placement, where the scan chains
are not yet stitched.
