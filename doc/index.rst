Tongass TCU
===========

The sparse transposed-convolution upsampling unit of the lidar NPU.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
