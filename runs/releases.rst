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

The record of r34 gives the times of day only. The date is that of ff56dd4, the commit that added the record.
