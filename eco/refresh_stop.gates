# refresh_count bits 3 to 1, and the terms of the base's comparison that hold st_init_done and bits 15 to 4 at 0
net count_bit1          u_sequencer.refresh_count[1]$_DFF_PN0_/Q
net count_bit2          u_sequencer.refresh_count[2]$_DFF_PN0_/Q
net count_bit3          u_sequencer.refresh_count[3]$_DFF_PN0_/Q
net count_bits15to10_low _15837_/Y
net count_bits9to6_low  _15838_/Y
net count_bits5to4_low  _15839_/Y

# refresh_near at a count of 5 or less. it replaces the base's count of 3 or less at the pick request alone,
# and refresh_expire keeps the base's net
gate stop_above15       sg13g2_nand3_1 A=count_bits15to10_low B=count_bits9to6_low C=count_bits5to4_low
gate stop_above7        sg13g2_or2_1   A=stop_above15 B=count_bit3
gate stop_near          sg13g2_a21oi_1 A1=count_bit2 A2=count_bit1 B1=stop_above7

move _15842_/D stop_near
