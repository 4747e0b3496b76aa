# data bits at the refresh registers' D pins; bits 2, 6 and 10 are stored inverted
net refresh_bit0           u_regs.u_apb.refresh_interval[0]$_DFF_PN0_/D
net refresh_bit1           u_regs.u_apb.refresh_interval[1]$_DFF_PN0_/D
net refresh_bit2_inverted  u_regs.u_apb.refresh_interval[2]$_DFF_PN1_/D
net refresh_bit3           u_regs.u_apb.refresh_interval[3]$_DFF_PN0_/D
net refresh_bit4           u_regs.u_apb.refresh_interval[4]$_DFF_PN0_/D
net refresh_bit5           u_regs.u_apb.refresh_interval[5]$_DFF_PN0_/D
net refresh_bit6_inverted  u_regs.u_apb.refresh_interval[6]$_DFF_PN1_/D
net refresh_bit7           u_regs.u_apb.refresh_interval[7]$_DFF_PN0_/D
net refresh_bit8           u_regs.u_apb.refresh_interval[8]$_DFF_PN0_/D
net refresh_bit9           u_regs.u_apb.refresh_interval[9]$_DFF_PN0_/D
net refresh_bit10_inverted u_regs.u_apb.refresh_interval[10]$_DFF_PN1_/D
net refresh_bit11          u_regs.u_apb.refresh_interval[11]$_DFF_PN0_/D
net refresh_bit12          u_regs.u_apb.refresh_interval[12]$_DFF_PN0_/D
net refresh_bit13          u_regs.u_apb.refresh_interval[13]$_DFF_PN0_/D
net refresh_bit14          u_regs.u_apb.refresh_interval[14]$_DFF_PN0_/D
net refresh_bit15          u_regs.u_apb.refresh_interval[15]$_DFF_PN0_/D

# written value at most 1092 (0b0000_0100_0100_0100)
gate clamp_bits1to0_low     sg13g2_nor2_1  A=refresh_bit1 B=refresh_bit0
gate clamp_bits2to0_within  sg13g2_or2_1   A=refresh_bit2_inverted B=clamp_bits1to0_low
gate clamp_bits5to3_low     sg13g2_nor3_1  A=refresh_bit5 B=refresh_bit4 C=refresh_bit3
gate clamp_bits5to0_within  sg13g2_and2_1  A=clamp_bits5to3_low B=clamp_bits2to0_within
gate clamp_bits9to7_low     sg13g2_nor3_1  A=refresh_bit9 B=refresh_bit8 C=refresh_bit7
gate clamp_bits9to0_above   sg13g2_o21ai_1 A1=refresh_bit6_inverted A2=clamp_bits5to0_within B1=clamp_bits9to7_low
gate clamp_bits15to13_low   sg13g2_nor3_1  A=refresh_bit15 B=refresh_bit14 C=refresh_bit13
gate clamp_bits12to11_low   sg13g2_nor2_1  A=refresh_bit12 B=refresh_bit11
gate clamp_bits15to11_high  sg13g2_nand2_1 A=clamp_bits15to13_low B=clamp_bits12to11_low
gate clamp_bit10_set        sg13g2_inv_1   A=refresh_bit10_inverted
gate clamp_within           sg13g2_a21oi_1 A1=clamp_bit10_set A2=clamp_bits9to0_above B1=clamp_bits15to11_high

# two buffers of eight loads each, west and east
gate clamp_within_west      sg13g2_buf_2   A=clamp_within
gate clamp_within_east      sg13g2_buf_2   A=clamp_within

# each register loads its bit within the limit, and 1092 above it
gate clamp_bit0             sg13g2_and2_1  A=refresh_bit0 B=clamp_within_west
gate clamp_bit1             sg13g2_and2_1  A=refresh_bit1 B=clamp_within_west
gate clamp_bit2             sg13g2_and2_1  A=refresh_bit2_inverted B=clamp_within_east
gate clamp_bit3             sg13g2_and2_1  A=refresh_bit3 B=clamp_within_east
gate clamp_bit4             sg13g2_and2_1  A=refresh_bit4 B=clamp_within_east
gate clamp_bit5             sg13g2_and2_1  A=refresh_bit5 B=clamp_within_east
gate clamp_bit6             sg13g2_and2_1  A=refresh_bit6_inverted B=clamp_within_east
gate clamp_bit7             sg13g2_and2_1  A=refresh_bit7 B=clamp_within_east
gate clamp_bit8             sg13g2_and2_1  A=refresh_bit8 B=clamp_within_east
gate clamp_bit9             sg13g2_and2_1  A=refresh_bit9 B=clamp_within_west
gate clamp_bit10            sg13g2_and2_1  A=refresh_bit10_inverted B=clamp_within_west
gate clamp_bit11            sg13g2_and2_1  A=refresh_bit11 B=clamp_within_west
gate clamp_bit12            sg13g2_and2_1  A=refresh_bit12 B=clamp_within_west
gate clamp_bit13            sg13g2_and2_1  A=refresh_bit13 B=clamp_within_west
gate clamp_bit14            sg13g2_and2_1  A=refresh_bit14 B=clamp_within_west
gate clamp_bit15            sg13g2_and2_1  A=refresh_bit15 B=clamp_within_east

move u_regs.u_apb.refresh_interval[0]$_DFF_PN0_/D clamp_bit0
move u_regs.u_apb.refresh_interval[1]$_DFF_PN0_/D clamp_bit1
move u_regs.u_apb.refresh_interval[2]$_DFF_PN1_/D clamp_bit2
move u_regs.u_apb.refresh_interval[3]$_DFF_PN0_/D clamp_bit3
move u_regs.u_apb.refresh_interval[4]$_DFF_PN0_/D clamp_bit4
move u_regs.u_apb.refresh_interval[5]$_DFF_PN0_/D clamp_bit5
move u_regs.u_apb.refresh_interval[6]$_DFF_PN1_/D clamp_bit6
move u_regs.u_apb.refresh_interval[7]$_DFF_PN0_/D clamp_bit7
move u_regs.u_apb.refresh_interval[8]$_DFF_PN0_/D clamp_bit8
move u_regs.u_apb.refresh_interval[9]$_DFF_PN0_/D clamp_bit9
move u_regs.u_apb.refresh_interval[10]$_DFF_PN1_/D clamp_bit10
move u_regs.u_apb.refresh_interval[11]$_DFF_PN0_/D clamp_bit11
move u_regs.u_apb.refresh_interval[12]$_DFF_PN0_/D clamp_bit12
move u_regs.u_apb.refresh_interval[13]$_DFF_PN0_/D clamp_bit13
move u_regs.u_apb.refresh_interval[14]$_DFF_PN0_/D clamp_bit14
move u_regs.u_apb.refresh_interval[15]$_DFF_PN0_/D clamp_bit15
