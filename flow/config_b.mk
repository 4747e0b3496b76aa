# derivative B: the same block in an outline near 1.25:1, with the write rows' enable macros in a row
# of their own at the south of the field
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan: core 2,246 x 1,797 um, 10 um to the die edge
export CORE_AREA = 10 10 2256 1807
export DIE_AREA = 0 0 2266 1817
export OUTLINE_ASPECT = 1.25
export OUTLINE_ASPECT_TOLERANCE = 0.025
export UTILIZATION_TOLERANCE = 1.0
export WEST_BAND = 367
# the camera and display buffers' logic stays in the channel their pins face, above the enable row
export FACING_REGIONS = u_wbuf_cam u_rbuf_disp
# the enable channel holds the enable macros' captures, compare and intake bits alone
export ENABLE_REGION = ^u_wbuf_[a-z]+\\.(a_capture_mask|b_capture_mask|slice_mismatch_mask)\\M ^u_wbuf_[a-z]+\\.a_data\\\\\\[(6[4-9]|7[01])\\\\\\]
export MACRO_ROWS = \
  R0 154 packed u_wbuf_cpu.u_sram_lo,u_wbuf_cpu.u_sram_hi \
  MX 8 packed u_rbuf_cpu.u_sram_lo,u_rbuf_cpu.u_sram_hi \
  R0 220 packed u_wbuf_adas.u_sram_lo,u_wbuf_adas.u_sram_hi \
  MX 8 packed u_rbuf_adas.u_sram_lo,u_rbuf_adas.u_sram_hi \
  R0 154 packed u_wbuf_cam.u_sram_lo,u_wbuf_cam.u_sram_hi \
  MX 20 packed u_rbuf_disp.u_sram_lo,u_rbuf_disp.u_sram_hi \
  R0 0 spread u_wbuf_cam.u_sram_mask,u_wbuf_adas.u_sram_mask,u_wbuf_cpu.u_sram_mask

# the scan clocks' port buffers drive their multiplexers over about 180 um, farther than in
# release 1.3, so they are of size 4
export CLOCK_PORT_BUFFER = scan_clk* sg13g2_buf_4

# spare clusters: kind and centre in um, placed so that every register of the placed floorplan has
# the expected change within the ECO distance and a cluster within the register distance. the list
# was written by scripts/spare_plan.py --registers from two placements of this floorplan
export SPARE_CLUSTERS = \
  full 90 261 \
  full 107 1103 \
  full 133 1636 \
  full 277 663 \
  full 298 1386 \
  full 379 137 \
  full 601 944 \
  full 738 1725 \
  full 761 493 \
  full 1145 147 \
  full 1194 1068 \
  full 1205 1414 \
  full 1464 594 \
  full 1771 1447 \
  full 1783 149 \
  full 1838 955 \
  full 2082 1661 \
  full 2181 527 \
  full 2200 1222 \
  light 147 655 \
  light 512 1723 \
  light 826 1053 \
  light 830 1489 \
  light 943 119 \
  light 974 491 \
  light 1061 1725 \
  light 1591 990 \
  light 1904 1743 \
  light 1913 405 \
  light 2009 844 \
  bank 1420 1750
