# TIMING0-3 AND BANK_MASK WRITES GATED BY RELEASED
# The shared write term, ANDed with RELEASED, takes the term's place at the six registers' load selects.
spare_44_and2_0 A _026667_
spare_44_and2_0 B _024474_
spare_44_and2_0 Y rev1_released_write
remap6854 A2 rev1_released_write
remap6846 A2 rev1_released_write
_094946_ A1 rev1_released_write
_097037_ A1 rev1_released_write
_088950_ A1 rev1_released_write
_087862_ A1 rev1_released_write

# GUARDED ADDRESS
# NOR of the six address decodes in pairs, then NAND of the three: 1 at any of the six addresses.
spare_44_nor2_1 A _026081_
spare_44_nor2_1 B _036728_
spare_44_nor2_1 Y rev1_guard_n01
spare_43_nor2_0 A _026071_
spare_43_nor2_0 B _036732_
spare_43_nor2_0 Y rev1_guard_n23
spare_43_nor2_1 A _036724_
spare_43_nor2_1 B _026075_
spare_43_nor2_1 Y rev1_guard_n45
spare_43_and2_0 A rev1_guard_n01
spare_43_and2_0 B rev1_guard_n23
spare_43_and2_0 Y rev1_guard_n03
spare_43_nand2_0 A rev1_guard_n03
spare_43_nand2_0 B rev1_guard_n45
spare_43_nand2_0 Y rev1_guard

# REFUSED
# The spare flip-flop holds STATUS.REFUSED. Its scan output is its only output, so the state is read
# through an inverter. next = (refused | write term & !RELEASED & guarded) & !(CONTROL write | reset)
spare_44_and2_1 A _026667_
spare_44_and2_1 B _013570_
spare_44_and2_1 Y rev1_refused_write
spare_44_inv_0 A spare_44_flop_0_scan
spare_44_inv_0 Y rev1_refused
spare_44_aoi22_0 A1 rev1_refused_write
spare_44_aoi22_0 A2 rev1_guard
spare_44_aoi22_0 B1 rev1_refused
spare_44_aoi22_0 B2 rev1_refused
spare_44_aoi22_0 Y rev1_refused_hold_n
spare_44_ao21_0 A1 _026667_
spare_44_ao21_0 A2 _036726_
spare_44_ao21_0 B net3854
spare_44_ao21_0 Y rev1_refused_clear
spare_44_nor2_0 A rev1_refused_hold_n
spare_44_nor2_0 B rev1_refused_clear
spare_44_nor2_0 Y rev1_refused_next
spare_44_flop_0 D rev1_refused_next

# STATUS BIT 5 ON READ
# The read value's bit 5 enters the read data register inverted, as a product of its sources' terms;
# the STATUS term joins the product as (not STATUS or not REFUSED).
spare_43_oai21_0 A1 _026074_
spare_43_oai21_0 A2 spare_44_flop_0_scan
spare_43_oai21_0 B _043563_
spare_43_oai21_0 Y rev1_status5_n
spare_43_inv_0 A rev1_status5_n
spare_43_inv_0 Y rev1_status5
_097921_ A1 rev1_status5

# METAL REVISION 1
# Bit 0 reads its high tie. The low tie keeps a net of its own, as synthesis leaves an unused tie.
u_regs.u_metal_rev.g_bit[0].g_low.u_low L u_regs.u_metal_rev.g_bit[0].g_low.unused
u_regs.u_metal_rev.g_bit[0].g_low.u_high H u_regs.metal_revision[0]
