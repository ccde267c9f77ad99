Supply pins at the crossings, block faults and hand-off views
=============================================================

Run C is the flow of commit b69ebe9 from a clean floorplan: the wire model, slew
plan and ECO stage of run 010, with the supply pins cut down to the crossings of the
chip's TopMetal2 straps. Its layout checks ran in the sign-off with ``--only
placement,macros,grid,routing,antenna,power,ir,parasitics,slack,clocks,electrical``
(``signoff-quick-4.txt``), and all eleven passed.

Supply pins
-----------

The floorplan now writes 174 VDD and 150 VSS pin areas of 2.2 x 10 um on TopMetal1,
one at each crossing of a strap with a planned TopMetal2 strap of its net, and the
sign-off's IR check noted that it fed "VDD over its 174 pin shapes on TopMetal1; VSS
over its 150 pin shapes". Current now runs along the TopMetal1 straps, which it did not
when every strap was fed along its length.

.. list-table::
   :header-rows: 1

   * - figure
     - run 009, straps fed whole
     - run C, fed at the crossings
   * - power on the workload, typical (mW)
     - 18.78
     - 19.01
   * - IR drop, worst rail
     - 0.052%
     - 0.056% (0.67 mV)
   * - worst grid segment
     - Metal1 9.6%
     - Metal1 9.8%
   * - worst TopMetal1 segment
     - 0.0%
     - 0.4% of 15 mA/um

The slow-corner figures in the floorplan document (14.48 mA per rail, 0.633 mV worst)
come from a sign-off run with ``[power] corner`` set to the slow corner in a scratch
configuration, on a build of the same ``flow/pdn.tcl`` before it was committed. That
configuration is not in the project, so no committed run repeats them.

Timing of run C
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup, ``clk_core``, slow (ns)
     - +0.98
     - +0.974
   * - hold, fast (ns)
     - +0.12
     - +0.119
   * - router violations
     - 0
     - 0
   * - placed cells
     -
     - 47,144
   * - utilization
     - 58%
     - 58.4%

The ECO stage found a worst hold of +0.029 ns after detailed routing, repaired it and
routed 1,537 nets again with no violation.

Block faults
------------

Eleven faults special to this block are listed as ``[[fault]]`` entries and planted by
the sign-off. Ten are caught by the testbench or by one of the project's checks. The
eleventh, the stall taken from the raw ``snap_tready``, passed every testbench run:
the output stage keeps every beat and its order whichever cycle the stall acts in, and
the new path from the port met setup with 2.82 ns. Timing therefore cannot be relied
on either. A new check (``checks/ready_fanout_check.py``) now holds the synthesized
and placed netlists to the architecture's rule that ``snap_tready`` reaches only the
port's registers: the stall and taken flops, each lane's stall copy and the stream's
valid flag. On a netlist whose stall register is bypassed it found 115 other endpoints.

A first faults run failed four entries because the project was over 3 GB and its
copies lacked the placed DEF. Old build folders were removed and the floorplan faults
now name the DEF under ``needs``.

Hand-off views
--------------

``make views`` now writes self-contained SDC files, Liberty per corner from the
corner's own parasitics, and an abstract with the new supply pins, and ``make
check-views`` reads them back (``doc/integration.rst``, Timing models).
