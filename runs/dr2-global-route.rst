DR-2: global route of the top and the merge
===========================================

The top was routed globally with the routed partitions' abstracts at their
floorplanned outlines and pins (lanes 139.32 x 223.56 um in a row on the
south edge, the merge 176.58 x 58.32 um in the north band, channels of
10.58 and 10.53 um), and the merge on its own. Both runs are the layout
flow's global route stage on the routed partitions of 24 December
(build/parser/logs/5_1_grt.log, build/parser_merge/logs/5_1_grt.log).

Top::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
  M2       1140964   136051     11.92%     0 /  0 /  0
  M4       1059160   226560     21.39%     1 /  0 /  8
  M6        658540   150289     22.82%     1 /  0 /  2
  M7       2819956    36525      1.30%     0 /  0 /  0
  Tightest area (208.6, 233.7) (210.9, 236.0) um: 98% of what detailed
  routing can fill; 0.0% of the die is above 100%.
  10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.

Merge::

  M4        202909   116833     57.58%     3 /  0 / 234
  M6        159947   120883     75.58%     2 /  0 / 586
  Tightest area (109.4, 1.1) (111.7, 3.4) um: 109% of what detailed
  routing can fill; 1.3% of the die is above 100%.
  944 gcell edges exceed the adjusted capacity by 973 tracks; all have free tracks.

The edges counted above exceed only the router's adjusted capacity, which
holds back a share of every edge; none is short of real tracks, so neither
route overflows. The channel between the lane row and the north band has
no edge over its adjusted capacity: the top's tightest spot is the merge's
south-west corner, where lane 1's bus turns into the merge. The merge's
tightest spot is its south edge over lane 1's pins. Both layouts then
routed in detail with no violation.

=====================================  ======  ======
figure                                 top     merge
=====================================  ======  ======
edges short of real tracks             0       0
edges over the adjusted capacity       10      944
detailed-route violations              0       0
=====================================  ======  ======

Not checked here: the channel's use against the track count estimated in
the specification, which the route makes moot.
