Runs
====

Each run that decided something has a record in this folder. Figures are at the slow corner unless stated,
from the functional constraints, and a dash marks a stage that the run did not reach. Area is the standard-cell
area after the last stage reached.

===================  ==========================  ==========  =========  ==========  ========  =====  ==========
Run                  Stage reached               WNS (ns)    TNS (ns)   Hold (ns)   Overflow  DRC    Area (um2)
===================  ==========================  ==========  =========  ==========  ========  =====  ==========
``lane_synthesis``   synthesis of one lane       +1.490      0          \-          \-        \-     \-
``unit_count``       synthesis, LANES 1 to 3     \-          \-         \-          \-        \-     644,760
``place_array``      detailed placement          -1.268      -16.252    -0.682      \-        \-     864,269
``place_booth``      detailed placement          +0.282      0          -0.683      \-        \-     803,064
===================  ==========================  ==========  =========  ==========  ========  =====  ==========

Hold is measured with ideal clocks before the clock tree, so its misses at the SRAM inputs are expected there.
