=====================
Route trial on cdm
=====================

We routed the clock tree database of the clock tree trial (172,287
standard cells, 65% utilization) to judge congestion, above all around the
crossbar, where the specification puts the risk of stage W, and to try the
detailed route and the GDS stream.

Global route
============

``openroad -exit -no_splash -threads 6 flow/route.tcl`` took 5 minutes, of
which the router took 1.5, and gave the same figures on the rerun clock
tree database. Signals use M2 to M7 and clocks M4 to M7, with
the adjustments in ``flow/settings_route.tcl`` (0.5 on M2, 0.3 on M3, 0.25
above). The first pass left overflow, and two extra iterations removed it:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 2/50
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              819045        436223           53.26%             0 /  0 /  0
   M3             1526798        716434           46.92%             0 /  0 /  0
   M4             1271847        458943           36.08%             0 /  0 /  0
   M5             1448516        322297           22.25%             0 /  0 /  0
   M6             1102662        294524           26.71%             0 /  0 /  0
   M7             1179302         31752            2.69%             0 /  0 /  0
   Total          7348170       2260173           30.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1615609 um

The same settings on the placement before the tree (159,482 nets) also
ended with no overflow, at 29.8% total usage.

Congestion by region
--------------------

``build/route/reports/congestion.png`` is the router's congestion heat map
over the layout, and ``congestion_tiles.txt`` sums the same map in 8 x 8
tiles of about 36 x 29 um. Each entry is the mean usage and the share of
heat map cells at or above 90%:

.. code-block:: text

     61/0    70/25   76/31   69/4    78/32   72/11   72/3    75/9
     70/8    78/42   80/39   72/6    81/46   80/34   74/6    79/12
     70/6    79/49   77/32   67/6    82/59   85/37   75/4    80/14
     74/9    80/17   76/6    76/4    77/17   84/44   70/8    78/11
     73/7    84/15   79/5    78/2    75/1    78/10   69/6    65/3
     73/11   79/3    78/4    75/0    75/0    74/7    66/8    74/8
     69/5    82/39   81/37   73/6    82/54   77/29   68/8    74/9
     63/5    72/20   75/21   69/4    75/36   69/14   62/5    64/6
   core: mean 74%, peak 100%, 15.7% of cells at or above 90%
   interior (29.7 55.0) to (203.0 133.9) um: mean 77%, peak 100%, 3.2% of cells at or above 90%
   crossbar (37.9 34.4) to (87.1 125.1) um: mean 82%, peak 100%, 19.7% of cells at or above 90%

The crowded tiles lie along the north and south bank pairs (columns 2, 3, 5
and 6 of the upper three and the lowest two rows), at the north end of the
east column (column 6, rows 3 and 4 from the top) and in the crossbar box.
The middle of the ring is quiet, because the crossbar is not there: the
middle 80% of its registers lie between x = 38 and 87 um, while the ring
interior spans 30 to 203 um.

Stage W distances
-----------------

We measured the scan-stitched placement in a scratch session. The table
gives the Manhattan distance from the centroid of each bank's return
registers to the centroid of that bank's crossbar input registers, and to
the farthest of them:

==========  ===============  ==============
banks       centroids (um)   farthest bit
==========  ===============  ==============
B0, B1      23, 32           55, 67
B2, B3      83, 109          128, 154
B4 to B7    109 to 158       153 to 227
B8, B9      136, 71          189, 138
B10, B11    16, 10           106, 90
B12 to B15  13 to 35         53 to 78
==========  ===============  ==============

The specification allows up to 150 um of buffered wire for stage W. The
farthest bits of banks B3 to B8 exceed it, because the crossbar sits next to
the west column. The
allocator registers (``u_bank_alloc``) were placed at (26, 215) um, in the
north-west corner outside the ring, so stage G and the origin wires of stage
A cross most of the die too.

Timing at global route
----------------------

=========================  ==========  ==========
figure                     clock tree  global route
=========================  ==========  ==========
setup WNS at SS            -250.8 ps   -272.6 ps
setup TNS at SS            -208.2 ns   -255.4 ns
hold worst at SS           +6.5 ps     +0.6 ps
hold worst at FF           -29.1 ps    -37.7 ps
slew violations            25          101
=========================  ==========  ==========

No repair runs at global route, so the hold misses and the slew violations
stand.

Detailed route
==============

``openroad -exit -no_splash -threads 6 flow/detail.tcl`` was stopped after
31 minutes, 20% into the first iteration, because its memory grew by about
1.3 GB for each percent and the machine has 47 GB:

.. code-block:: text

   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:44, memory = 15583.55 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:08:48, memory = 28619.70 (MB).

Pin access before it took 17 minutes on 6 threads and track assignment 1.5
minutes. A second run on 2 threads (after a separate ``pin_access``, which
the router did not reuse and repeated in 45 minutes) reached 14.8 GB at 10%
of the first iteration and was stopped too, so the growth does not come from
the threads. At that rate the first iteration alone needs well over 100 GB.

For scale, the platform's own ``gcd`` design (441 nets) through the stock
flow on the same binary grew from 290 MB to 840 MB over its first
iteration, which is of the same order per net. We did not find the cause.

GDS stream
==========

``flow/finish.tcl`` was tried on the global route database. The stream took
seconds, and the only warnings were the DEF units against the kit's
database unit and the empty fakeram cells, which are allowed. With the
technology LEF named by a path relative to the wrong folder, the same DEF
streamed with ``Warning: Cannot determine routing layers for via`` for every
via and still exited 0. The script's via check stops on that warning, and
it passed on the good log and failed on this one.

Checks seen to fail
===================

The overflow gate of ``flow/detail.tcl`` was tried on a global route of the
placement with every layer adjusted by 0.85 and five congestion iterations.
The router ended with ``GRT-0115`` and a congestion report of 20,000 gcells,
and the gate stopped with ``global route left an overflow of 20000``.

The antenna check and fill of ``flow/detail.tcl`` were run on the global
route database. ``check_antennas`` found 0 net and 0 pin violations (the
kit's LEF has no antenna rules), and fill needs fillers of every flavour,
since with LVT fillers alone it stopped on ``DPL-0050 No fillers found for
RVTN``. With all three it placed 185,115 fillers.

Not checked
===========

* No detailed route finished, so there is no DRC count, antenna check, fill
  or final GDS of a routed block.
* Sign-off was not run on any of these databases.
