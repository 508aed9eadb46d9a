The per-lane clock table of route_11, from the flat timing of both levels with sign-off's
extraction (``make lanetable``, written by ``scripts/lanetable.py``).

=========  ======  ===================  =========  ======================  =====================  ======
lane       corner  rclk insertion (ps)  skew (ps)  input setup slack (ps)  input hold slack (ps)  budget
=========  ======  ===================  =========  ======================  =====================  ======
u_rdlane0  slow    134.9                6.3        552.4                   90.5                   met
u_rdlane1  slow    135.3                6.3        555.7                   92.9                   met
u_rdlane0  fast    87.1                 7.0        679.8                   66.0                   met
u_rdlane1  fast    87.2                 7.0        676.7                   67.1                   met
=========  ======  ===================  =========  ======================  =====================  ======
