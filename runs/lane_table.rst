The per-lane clock table of release_5, from the flat timing of both levels with sign-off's
extraction (``make lanetable``, written by ``scripts/lanetable.py``). Release 1.2's (release_4) read
134.9 / 135.8 ps of insertion, 6.3 ps of skew, and +88.4 / +64.9 ps of input hold slack at SS / FF
for ``u_rdlane0``.

=========  ======  ===================  =========  ======================  =====================  ======
lane       corner  rclk insertion (ps)  skew (ps)  input setup slack (ps)  input hold slack (ps)  budget
=========  ======  ===================  =========  ======================  =====================  ======
u_rdlane0  slow    140.1                12.8       600.9                   50.5                   met
u_rdlane1  slow    141.6                12.8       608.1                   52.4                   met
u_rdlane0  fast    92.8                 9.6        700.4                   44.7                   met
u_rdlane1  fast    93.2                 9.6        706.1                   45.8                   met
=========  ======  ===================  =========  ======================  =====================  ======
