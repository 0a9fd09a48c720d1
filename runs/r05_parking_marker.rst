Parking run against the set marker
==================================

The parking run failed in both simulators and at every seed tried with "AXI4
write to 03300920 is not a line of interval 16 left to drain (1 lines left)".
It looked like a parked store written before a bank line of its own interval.

Prints from bank 1's index showed the cause. Interval 15's store to 03300920
parked at cycle 2334 because set 40 was full, and marked the set. At cycle 2403
interval 16's store to 03301934 reached the same set with a way free and
parked because of the marker (``marked=1 alloc=0 park=1``), before CLEAR(15)
removed the marker at cycle 2434. DRAIN(16) in bank 1 found an empty set map
and reported done with no line, and the write master wrote interval 16's three
parked stores in the order they were taken. The 00f0 write at 03301930 that
looked like a late bank line is itself a parked store.

The RTL follows the interface, so no RTL change was made. The testbench's
model parked only behind a parked line or on a full set, so it still expected
a bank line. With the marker narrowed to the parked line in a scratch copy of
the bank index all eleven runs passed in both simulators, which confirmed the
cause. That copy is not used, because a second line parking in the same set
would overwrite the first line's tag. The model is to follow the marker rule
of the interface instead.
