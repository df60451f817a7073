place-02: functional constraints at every level
===============================================

With the functional constraints, the slice lost 8.7 ps (+34.6 ps) because its plan inputs
are now timed at 450 ps, and the route map unit was unchanged (+5.9 ps). Both pass the
floorplan check and the early sign-off run. The top missed by 497.7 ps, TNS -12,466 ps.

Its failing ends fall in three groups (from ``place_failing_paths.tsv`` at the slow
corner):

.. list-table::
   :header-rows: 1

   * - group
     - worst (ps)
     - cause
   * - scan ports of the slices
     - -497.7
     - 250 ps budget in the functional mode over 500 um from the east edge to a slice's
       north edge
   * - AHB address to read data
     - -345.2
     - 510 ps outside leaves 380 ps, and the read registers were placed 280 um from
       their pins
   * - route port output
     - -349.7
     - route mask registers 256 um from their pins, with 380 ps outside

The scan groups are constraint faults: the scan ports carry data only in shift, and
``scan_in[63]``/``scan_out[63]`` belong to the ``ref_clk`` chain but are timed on
``clk``. They were left to the constraints. The other two were taken up in place-03.
