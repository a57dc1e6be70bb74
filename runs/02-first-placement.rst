First placement
===============

The first placement on the designed floorplan (die 379.89 x 126.63 um, 52.95% starting
utilisation with the scan-swapped cells) decided how ``scan_en`` is timed in the layout session.

With ``scan_en`` left free in the flow's constraints, as the sign-off modes hold it by case
analysis, placement repair strung 16 or more inverters into the scan-enable tree to meet setup from
the port, and the flow missed the clock by 58 ps. ``scan_en`` is static within each mode, so the
layout session now carries a setup false path from that port alone, with its reason beside it in
the flow's setup script. Hold on the scan-enable tree is still repaired.

.. list-table::
   :header-rows: 1

   * - Setting
     - Setup WNS at SS
     - TNS
     - Overflow
   * - ``scan_en`` timed for setup
     - -58 ps
     - n/a
     - none
   * - setup false path from ``scan_en``
     - +56.1 ps
     - 0
     - none

The worst paths after the change run from a leaf's refill count through the refill arbiter to a
key store address pin, 21 to 24 cells deep (+66.7 ps in a development run of the scripts, +56.1 ps
in the make build). The fullest global-route cell was 99%, at the south-east corner of the low
column. Eight chains of 1,566 or 1,567 flops were stitched by location, with the 281 ring-clock
flops leading chain 7 through one lockup latch, and the 14 synchroniser flops left off.

Both figures come from the RTL before commit ea401cf and are superseded by run 04.
