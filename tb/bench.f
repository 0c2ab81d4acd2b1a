rtl/pnc_pkg.sv
rtl/pnc_clock_gate.sv
rtl/pnc_sram_256x128.sv
rtl/pnc_sram_256x256.sv
rtl/pnc_lane.sv
rtl/pnc_ptrs.sv
rtl/pnc_tapupd.sv
rtl/pnc_packer.sv
rtl/pnc_drain.sv
rtl/pnc_seq.sv
rtl/pnc_status.sv
rtl/pnc_regs.sv
rtl/pnc.sv
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/fakeram_256x128.v
tb/models/fakeram7_256x256.v
tb/pnc_tb.sv
