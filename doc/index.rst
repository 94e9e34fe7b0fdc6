Host interference canceller
===========================

The block removes the analog FM host, as received through multipath, from the primary digital sidebands of a
hybrid FM IBOC signal ahead of OFDM demodulation, as one flat block on IHP SG13G2.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   rtl_structure
   verification
   design_review
   integration
   eco
   power
   release
