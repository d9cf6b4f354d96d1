Runs
====

One row a run that decided something. Setup figures are at SS with 5% OCV and the SRAMs derated 10%, so they are estimates. Hold is at SS and FF once the clock tree exists. Records of the runs are the ``.rst`` files in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - both
     - fd17500
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - head cells 7,470, top cells 5,656
     - first_synthesis.rst
   * - round rate
     - top
     - fd17500
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - round_rate.rst
   * - first placement
     - head
     - 12d3d82
     - placement
     - +166.8
     - 0
     - not judged
     - 97 (trial)
     - 
     - die 30,250
     - head_placement.rst
   * - placement
     - head
     - 129d850
     - placement
     - +228.8
     - 0
     - not judged
     - 0 (trial)
     - 
     - die 30,030
     - head_placement.rst
