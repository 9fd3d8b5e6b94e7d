rtl/viq_pkg.sv
rtl/viq_clock_gate.sv
rtl/viq_metal_id.sv
rtl/viq_payload_ram.sv
rtl/viq_cq_ram.sv
rtl/viq_dispatch.sv
rtl/viq_scalar_table.sv
rtl/viq_cancel.sv
rtl/viq_issue_bank.sv
rtl/viq_commit_queue.sv
rtl/viq.sv
models/fakeregfile_32x46.v
models/fakeregfile_64x64.v
models/ICGx2_ASAP7_75t_L.v
models/TIEHIx1_ASAP7_75t_L.v
models/TIELOx1_ASAP7_75t_L.v
tb/viq_ref_model.sv
tb/viq_tb_if.sv
tb/viq_bench.sv
tb/viq_tb.sv
