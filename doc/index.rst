Tianguis-NDP
============

Tianguis-NDP is the gather-reduce scheduler for one DDR5 subchannel of the
recommendation-inference DIMM buffer chip, built in ASAP7 for an 800 MHz
core clock. It reads embedding vectors in the command slots that the host
leaves empty, corrects them with SEC-DED and adds them into FP32 partial
sums that the host reads back.

.. toctree::
   :maxdepth: 1

   spec
   interface
   units
   command_path
   datapath
   read_lane
   verification
   models
   design_review
   integration
   release
