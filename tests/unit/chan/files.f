rtl/tpe_pkg.sv
rtl/tpe_cg.sv
rtl/tpe_cap.sv
rtl/tpe_base.sv
rtl/tpe_trig.sv
rtl/tpe_hist.sv
rtl/tpe_cfd.sv
rtl/tpe_energy.sv
rtl/tpe_req.sv
rtl/tpe_chan_regs.sv
rtl/tpe_chan.sv
tests/unit/chan/tpe_chan_tb.sv
