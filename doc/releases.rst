Releases
========

Each release is the commit whose ``make signoff RELEASE=1`` judged it, from an
empty build folder. Git tags do not travel with the repository, so this list
is the record of what was released.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 32 32

   * - release
     - commit
     - judged by
     - what changed
     - what is open
   * - 1.0
     - 4201b01 (layouts from 2c31471)
     - run signoff-release-1
     - first release: both levels to GDS with MBIST, four scan chains, the
       56-pad ring, seal ring and fill
     - ``smr_chip`` fails under the release bars on the MISO pad's 10.25 pF
       alone (SIGNOFF OPEN without them); ``smr_core`` SIGNOFF PASS. Found
       after the release: the power-up fault in the channel set-up words,
       ``scan_out`` pads switching in functional use, the capture cycle
       untimed, no spare cells, and the core GDS holding the SRAMs' shared
       sub-cells up to three times
