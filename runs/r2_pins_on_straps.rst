.. ===========================================================================
.. r2_pins_on_straps.rst    Run R2, port pins under power straps
.. ===========================================================================

==========================================
R2  Port pins under power straps
==========================================

The first detailed route of the shard took 4 min 45 s and left 60
violations (shorts, spacing and end-of-line keep-out on M5 and M6), all at
the north edge. The port pins on M5 lay under, or within 0.072 um of, the
VSS straps on M5 that the grid runs up to the die edge, because the grid
was built after the pins were placed.

Each floorplan now moves every pin that touches a strap by whole tracks to
the nearest place clear of straps and of other pins, after the grid is
built. 36 shard pins moved. Detailed routing then finished with no
violation in 8 s, and it has stayed clean on both partitions since.
