The per-lane clock table of release_1 and release_2 (the same layout), from the flat timing of both levels with sign-off's
extraction (``make lanetable``, written by ``scripts/lanetable.py``).

=========  ======  ===================  =========  ======================  =====================  ======
lane       corner  rclk insertion (ps)  skew (ps)  input setup slack (ps)  input hold slack (ps)  budget
=========  ======  ===================  =========  ======================  =====================  ======
u_rdlane0  slow    134.8                6.3        565.0                   88.4                   met
u_rdlane1  slow    137.2                6.3        538.7                   89.0                   met
u_rdlane0  fast    87.1                 7.0        676.5                   64.8                   met
u_rdlane1  fast    88.4                 7.0        667.0                   65.0                   met
=========  ======  ===================  =========  ======================  =====================  ======
