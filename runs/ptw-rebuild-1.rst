ptw-rebuild-1: ptw from a clean checkout after the derivative's changes
=======================================================================

``make final`` ran in a clean checkout of commit 8897332, the last commit
of this job that changes a file the layout of ptw reads (the RTL, the
synthesis script, the settings and the floorplan script), with ``build/`` a
link to an empty folder and the default of eight layout threads. It took 5
minutes 45 seconds. Its outputs against those of release 1.1 (run
signoff-4, commit d7f783f):

=====================  ==========================================  =========
file                   sha256 of this run                          release 1.1
=====================  ==========================================  =========
``1_synth.v``          equal                                        equal
``6_final.def``        ``f4ed2bd7908d68c4...6798e47``               equal
``6_final.v``          ``8f32df9c198c2ac4...4a274634``              equal
``6_final.gds``        ``1852bc59ee22893c...3adf61``                differs
=====================  ==========================================  =========

The two GDS files have the same size and the same 15,378,848 records, and
differ only in the time stamps of the library record and of 238 structure
records. The final DEF of release 1.1 is therefore rebuilt byte for byte,
and the rows of ptw in ``runs/signoff.csv`` stay as they are. Run
signoff-5 later signed ptw off again from a clean checkout of 5cd5257.

The later commits of the job change the clock report, the floorplan check
and the documents, which are not inputs of the layout. In the same
checkout at commit 6c03ec8, the floorplan check and the clock report of ptw
pass with their new figures, pins over a macro and the unit gates' enable
slack on the extracted routes:

.. code-block:: text

   PASS pins over a macro or a depth channel         0, and 49 allowed (s_axil_*)
   floorplan check: 74 passed, 0 failed
   unit gate enables at ss: 6 pins, worst setup slack 42.2 ps at u_gate_cache.u_cell/ENA
   unit gate enables at ff: 6 pins, worst setup slack 188.0 ps at u_gate_cache.u_cell/ENA
   clock report: PASS
