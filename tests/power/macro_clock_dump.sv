// Macro clock pins of a flat netlist

module macro_clock_dump;

  timeunit 1ps;
  timeprecision 1ps;

  // Name each copy after its flat pin, so that the activity file carries
  // the netlist's own names
  wire clk = tb_echo_canceller.dut.clk;

  wire \u_history.u_sram0.u_macro/clk0 = tb_echo_canceller.dut.\u_history.u_sram0.u_macro .clk0;
  wire \u_history.u_sram0.u_macro/csb0 = tb_echo_canceller.dut.\u_history.u_sram0.u_macro .csb0;
`ifndef MACRO_CLOCK_ONE_HISTORY_BANK
  wire \u_history.u_sram1.u_bank.u_macro/clk0 = tb_echo_canceller.dut.\u_history.u_sram1.u_bank.u_macro .clk0;
  wire \u_history.u_sram1.u_bank.u_macro/csb0 = tb_echo_canceller.dut.\u_history.u_sram1.u_bank.u_macro .csb0;
`endif

  wire \u_spectrum.u_sram0.u_macro/clk0 = tb_echo_canceller.dut.\u_spectrum.u_sram0.u_macro .clk0;
  wire \u_spectrum.u_sram0.u_macro/csb0 = tb_echo_canceller.dut.\u_spectrum.u_sram0.u_macro .csb0;
  wire \u_spectrum.u_sram1.u_macro/clk0 = tb_echo_canceller.dut.\u_spectrum.u_sram1.u_macro .clk0;
  wire \u_spectrum.u_sram1.u_macro/csb0 = tb_echo_canceller.dut.\u_spectrum.u_sram1.u_macro .csb0;

  wire \u_transform.u_work0.u_macro/clk0 = tb_echo_canceller.dut.\u_transform.u_work0.u_macro .clk0;
  wire \u_transform.u_work0.u_macro/csb0 = tb_echo_canceller.dut.\u_transform.u_work0.u_macro .csb0;
  wire \u_transform.u_work0.u_macro/clk1 = tb_echo_canceller.dut.\u_transform.u_work0.u_macro .clk1;
  wire \u_transform.u_work0.u_macro/csb1 = tb_echo_canceller.dut.\u_transform.u_work0.u_macro .csb1;
  wire \u_transform.u_work1.u_macro/clk0 = tb_echo_canceller.dut.\u_transform.u_work1.u_macro .clk0;
  wire \u_transform.u_work1.u_macro/csb0 = tb_echo_canceller.dut.\u_transform.u_work1.u_macro .csb0;
  wire \u_transform.u_work1.u_macro/clk1 = tb_echo_canceller.dut.\u_transform.u_work1.u_macro .clk1;
  wire \u_transform.u_work1.u_macro/csb1 = tb_echo_canceller.dut.\u_transform.u_work1.u_macro .csb1;

  // Dump this scope alone to the file of +macro_clock_vcd
  string file;

  initial begin
    if (!$value$plusargs("macro_clock_vcd=%s", file))
      file = "macro_clock.vcd";
    $display("macro_clock_dump: writing %s", file);
    $dumpfile(file);
    $dumpvars(1, macro_clock_dump);
  end

  // Report the end time, which the check holds the file's last time against
  final
    $display("macro_clock_dump: run ended at %0d ps", $time);

endmodule
