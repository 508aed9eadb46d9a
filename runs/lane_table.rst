The per-lane clock table of release_4, the same figures as release_3's, from the flat timing of
both levels with sign-off's extraction (``make lanetable``, written by ``scripts/lanetable.py``).

=========  ======  ===================  =========  ======================  =====================  ======
lane       corner  rclk insertion (ps)  skew (ps)  input setup slack (ps)  input hold slack (ps)  budget
=========  ======  ===================  =========  ======================  =====================  ======
u_rdlane0  slow    134.9                6.3        551.6                   88.4                   met
u_rdlane1  slow    135.8                6.3        555.7                   89.4                   met
u_rdlane0  fast    87.1                 7.0        679.8                   64.9                   met
u_rdlane1  fast    87.4                 7.0        680.8                   65.3                   met
=========  ======  ===================  =========  ======================  =====================  ======
