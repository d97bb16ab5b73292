Congestion at the neck of the middle band
=========================================

Global routing of the trunk tree first overflowed on 127 gcell edges. Every
overflowing edge was horizontal, at x = 90 to 120 um in the middle band, where
the band narrows between TB0 and TB1, and at the mouth of TB0's pin channel
(96.9, 80.9). The overflow was there before any repair (228 tracks at the first
route, 245 with the stock tree), so it comes from the floorplan, not from the
repair. M5 to M7 were only 18 to 33% used.

Trials of global routing on the tree database:

=======================================================  ================
Setting                                                  Overflow (tracks)
=======================================================  ================
platform's 0.25 on every layer                           165
the same with 100 congestion iterations                  165
0.15 on M4 to M7                                         49
0.15 on M4 to M7, clock nets on M5 to M7                 30
0.10 on M4 to M7, 0.15 on M3, clock nets on M5 to M7     0
=======================================================  ================

The last setting went into ``flow/route.tcl``. The first global route is now
free of overflow. The repair after global routing then adds about 970 hold
buffers at the tap bank channel mouths and brings back 4 tracks on 4 edges.
The detailed router clears them with no violation (6,476 violations in its
first pass, none from the seventh). This overflow stays open: clearing it
needs a wider neck between TB0 and TB1 or fewer hold buffers there, which the
next floorplan change should take on.
