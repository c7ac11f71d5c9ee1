# Release 1.5 drain hold, mapped onto the spare cells of the release 1.4 layout. The nets named here are those of
# the release 1.4 netlist; a name that the map itself drives is a new net. Each cell takes the nearest unused spare
# of its kind to its anchor (instances, or x,y in um). flow/eco_spares.py reads this file, and shows by simulation
# that the mapped netlist has every register's next state and every output of the patched synthesis.

# NEW REGISTERS
register u_regs.hold_on_error$_SDFFE_PP0P_  hoe
register u_drain.hold$_SDFF_PP0_            hold

# CONTROL BIT 2
# A CONTROL write (write accepted to the CONTROL address) loads bit 2 of the write data, and the core reset clears it.
cell hoe       flop   u_regs.ack_error$_SDFFE_PP0P_   D=hoe_d QN=hoe_n
cell wr_n      nand2  u_regs.ack_error$_SDFFE_PP0P_   A=_038116_ B=_029763_ Y=wr_n
cell wr        inv    u_regs.ack_error$_SDFFE_PP0P_   A=wr_n Y=wr
cell hoe_mux   aoi22  u_regs.ack_error$_SDFFE_PP0P_   A1=wr A2=_000371_ B1=wr_n B2=hoe_n Y=hoe_mux
cell hoe_rst   nand2  u_regs.ack_error$_SDFFE_PP0P_   A=hoe_mux B=net18124 Y=hoe_d_n
cell hoe_d     inv    u_regs.ack_error$_SDFFE_PP0P_   A=hoe_d_n Y=hoe_d

# HOLD REQUEST
# HOLD_ON_ERROR and ACK_ERROR, sent across the die inverted, through a repeater half way, and registered beside
# the drain.
cell req       nor2   u_regs.ack_error$_SDFFE_PP0P_   A=hoe_n B=_022057_ Y=req
cell req_drv   inv    u_regs.ack_error$_SDFFE_PP0P_   A=req Y=req_n
cell hold      flop   u_drain.skid_count[0]$_SDFF_PP0_  D=hold_d QN=hold_n
cell req_rep   buf    95,192                           A=req_n Y=req_far
cell hold_rst  nor2   u_drain.skid_count[0]$_SDFF_PP0_  A=req_far B=net17840 Y=hold_d

# ISSUE GATE
# The issue decision is an AOI311 (_122955_) of the skid queue's count, the epoch's readiness and pace[1], the last
# on pin C as ~pace[1]. The hold joins it there: pace[1] arrives early from its register beside the drain, while
# the decision's critical input comes through B, so the gate adds nothing to the paths to the banks.
cell pace_t    inv    u_drain.pace[1]$_SDFF_PP1_        A=_021455_ Y=pace_t
cell issue     nand2  _122955_                          A=pace_t B=hold_n Y=issue_c
pin _122955_ C issue_c

# DRAIN_HELD
# The hold, an empty skid queue and an empty port register, sent to the registers by a buffer beside the drain and
# an inverter half way. The NAND2 alone gave 400 ps at the inverter's pin at SS, over the 320 ps limit.
cell skid01    nand2  u_drain.skid_count[0]$_SDFF_PP0_  A=_022038_ B=_022039_ Y=skid01
cell skid2pf   nand2  u_drain.port_full$_SDFF_PP0_      A=_022040_ B=_022090_ Y=skid2pf
cell empty     nor2   u_drain.skid_count[0]$_SDFF_PP0_  A=skid01 B=skid2pf Y=empty
cell hold_t    inv    u_drain.skid_count[0]$_SDFF_PP0_  A=hold_n Y=hold_t
cell held_n    nand2  u_drain.skid_count[0]$_SDFF_PP0_  A=empty B=hold_t Y=held_n
cell held_drv  buf    u_drain.skid_count[0]$_SDFF_PP0_  A=held_n Y=held_near
cell held_rep  inv    100,175                           A=held_near Y=held

# READ DATA
# A CONTROL read returns the enable in bit 2 and a STATUS read DRAIN_HELD in bit 16. Each term joins the data that
# the response register takes while an access is valid (acc_valid low on _022053_, the decodes low on _029762_ and
# _029764_).
cell rd2_sel   nor2   u_apb.response_data[2]$_DFFE_PP_   A=_022053_ B=_029762_ Y=rd2_sel
cell hoe_t     inv    u_apb.response_data[2]$_DFFE_PP_   A=hoe_n Y=hoe_t
cell rd2_or    aoi22  u_apb.response_data[2]$_DFFE_PP_   A1=_057884_ A2=_057884_ B1=rd2_sel B2=hoe_t Y=rd2_n
cell rd2       inv    u_apb.response_data[2]$_DFFE_PP_   A=rd2_n Y=rd2_d
pin u_apb.response_data[2]$_DFFE_PP_ D rd2_d
cell rd16_sel  nor2   u_apb.response_data[16]$_DFFE_PP_  A=_022053_ B=_029764_ Y=rd16_sel
cell rd16_or   aoi22  u_apb.response_data[16]$_DFFE_PP_  A1=_072633_ A2=_072633_ B1=rd16_sel B2=held Y=rd16_n
cell rd16      inv    u_apb.response_data[16]$_DFFE_PP_  A=rd16_n Y=rd16_d
pin u_apb.response_data[16]$_DFFE_PP_ D rd16_d
