Protocol models
===============

``make model`` on ce14b0f, with four threads (run models_1). Each run
ended in "No error found":

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - seconds
   * - ``slot``
     - 1,715,824
     - 37,954,240
     - 78
   * - ``slot_refresh``
     - 509,192
     - 5,392,348
     - 22
   * - ``psum_depth2``
     - 1,056
     - 4,480
     - 0
   * - ``psum_depth3``
     - 1,632
     - 6,784
     - 0

``slot_refresh`` is new in this run: the slot model with refresh windows
and the guard's bounds (*Models*, section on the slot model).
With ``CHECK_REFRESH`` false it stops after about 500 states on a host
refresh inside the reach of a block RD, as the models note records. The
models run outside CI and outside sign-off.
