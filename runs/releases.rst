Releases
========

A release is named by its commit and is signed off by a run of that commit with the release bars (``make signoff SIGNOFF_ARGS=--release``). The run's record is committed after the release commit, because the run has to build the release commit first.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run record
     - Sign-off
     - Run date
   * - 1.0
     - 43358b9 (43358b920f4b9505e860f050378e3cfe12741095)
     - :doc:`r34_release`
     - SIGNOFF PASS with the release bars (30 checks passed, nothing pending), and every own check passed
     - 27 December 2026, from 08:48 UTC
   * - 1.0.1
     - 2a8ed8a (2a8ed8a6fc0da8833771553c3bfddcbb81d7740a)
     - :doc:`r40_release` (build: :doc:`r39_release_build`)
     - SIGNOFF PASS with the release bars (30 checks passed, nothing pending), and every own check passed
     - 27 December 2026, 22:11 to 23:13 UTC
   * - 1.1
     - a0b9eb7 (a0b9eb7a984038ac0a3ffb33890bf175a24df0f1)
     - :doc:`r45_release` (build: :doc:`r44_release_build`)
     - SIGNOFF PASS with the release bars (30 checks passed, nothing pending), and every own check passed; clock tree 23.82 mW, block 64.59 mW
     - 28 December 2026, 06:27 to 07:18 UTC
   * - 1.2
     - 1f00b92 (1f00b92e4ae7d05660afa220ba8579a9228e75e2)
     - :doc:`r48_release` (build: :doc:`r47_core_reset_build`)
     - SIGNOFF PASS with the release bars (30 checks passed, nothing pending), and every own check passed; clock tree 23.92 mW, block 64.94 mW
     - 29 December 2026, 03:50 to 04:48 UTC

The record of r34 gives the times of day only. The date is that of ff56dd4, the commit that added the record.

Release 1.0.1 was built by run r39 from commits 9a79913 and 316c323 (its record says how), and its figures are in ``runs/signoff.csv`` from commit 421f35b. Its release commit, 2a8ed8a, adds only documents and run records to 421f35b, which no stage of the flow reads; run r40 ran the release bars on it in r39's build folder, and make redid no stage.

Release 1.1 was built by run r44 from a fresh clone of commit f3d2350 with an empty build folder, and its figures are in ``runs/signoff.csv`` from commit 4593d6e. Its release commit, a0b9eb7, adds only documents, run records and that record to f3d2350, which no stage of the flow reads; run r45 ran the release bars on it in r44's build folder, and make redid no stage.

Release 1.2 was built by run r47 from a fresh clone of commit 823a3c7 with an empty build folder, and signed off with ``--record`` on commit e61981e in the same clone and build folder; its figures are in ``runs/signoff.csv`` from commit 591cc30. Against release 1.1 it changes the RTL alone: the core reset clears the AXI readies (``u_core_reset_axi``). Its release commit, 1f00b92, adds only documents, run records and that record to e61981e, which no stage of the flow reads; run r48 ran the release bars on it in r47's build folder, and make redid no stage.
