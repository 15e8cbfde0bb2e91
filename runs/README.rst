Runs
====

Each row is a flow run that decided something; the sustained workload of the
testbench has its own record. The records beside this file give
the cause and the fix. Slack is at the slow corner with ideal clocks before
the clock tree is built.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial synthesis, default ABC script
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,850 without macros
   * - first placement (record: first placement)
     - global placement
     - -240.65
     - -122.0
     - not timed
     - 
     - 
     - 
   * - first placement
     - placement repair
     - -47.2
     - -12.8
     - not timed
     - 0 (global route estimate)
     - not run
     - 28,319
   * - delay-driven ABC, placement not timing-driven
     - global placement
     - -186.1
     - -24.4
     - not timed
     - 
     - 
     - 15,580 without macros
   * - delay-driven ABC, placement not timing-driven
     - placement repair
     - -22.8
     - -0.071
     - not timed
     - not measured
     - not run
     - 29,692
