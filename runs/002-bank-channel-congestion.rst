Congestion at the bank channels
===============================

The first global route after the clock tree, with the layer adjustments of the first
pass (0.65 on Metal2, 0.5 on Metal3, 0.15 above), ended with an overflow of 443 tracks
on 183 gcell edges. The congestion report put it in two places. Most was vertical, in
the 4.8 um margin between the west column and the die edge (x 0 to 5 um, y 500 to
1,000 um), where the router ran staging and clock nets from the west bank channel down
to the staging SRAM's pins. The rest was horizontal at the mouth of the west channel
(x 700 to 790 um, y 800 to 900 um), where the bank data, the read registers' nets and
the first level of the read multiplexer leave the channel for the spine.

::

    [INFO GRT-9010] 183 gcell edges exceed the adjusted capacity by 443 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (0.0, 590.4) (28.8, 619.2) um: 126% of what detailed routing can fill

We closed the die margin beside both columns to Metal2 to Metal5 with routing
obstructions, and lowered the adjustments on Metal2 and Metal3 to 0.4 and 0.3. The
margin cleared, but all the traffic now left through the channel mouth, and the west
channel overflowed by 306 tracks on Metal3 and Metal5 (x 550 to 800 um, y 800 to
950 um). Each bank has about 140 signal pins in use, so close to 300 nets leave an
80 um channel, which is about what Metal3 and Metal5 offer there. Lower adjustments
alone (0.4, 0.15 and 0.15) still left 77 tracks in the channel.

The channels were therefore widened from 80 to 100 um, which moves the lower bank and
the macro under it 20 um south and leaves 564 um under the west column for the writer
and the APB slave, still above the highest west pin. Global routing then overflowed by
2 tracks on 2 edges, and by 1 after repair on the global routes. Detailed routing
finished with no violations.

.. list-table::
   :header-rows: 1

   * - run
     - channel (um)
     - margin
     - Metal2 / Metal3 / above
     - overflow (tracks, edges)
   * - first pass settings
     - 80
     - open
     - 0.65 / 0.5 / 0.15
     - 443 on 183
   * - margin closed
     - 80
     - closed
     - 0.4 / 0.3 / 0.15
     - 306 on 199
   * - wider channels
     - 100
     - closed
     - 0.4 / 0.3 / 0.15
     - 2 on 2 (1 on 1 after repair)

The remaining edge lies at the mouth of the west channel (770 um, 821 um) and has free
tracks. The placement was redone for the last row, so its timing differs a little from
the first two.
