// ----------------------------------------------------------------------------
// irq_probe_tb.sv  Bench with probes of the irq_error parts
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module irq_probe_tb;

  ananke_rbs_tb bench ();

  // Both are read before the edge updates them, so each value read is the one
  // that acts at this edge: the enable that gates the intake clock, and the
  // decode that the irq_error register sees.
  wire intake_enable  = bench.dut.u_clocking.intake_enable;
  wire config_decoded = bench.dut.u_intake.is_config;

  int asleep_probes = 0;
  int asleep_closed = 0;
  int config_probes = 0;
  int config_due    = 0;

  always @(posedge bench.clk_core)
    if (bench.ret_valid && bench.ret_ready && bench.ret_error) begin
      if (bench.irq_armed == "irq_beat_asleep") begin
        asleep_probes++;
        if (intake_enable)
          bench.model.fail("irq_beat_asleep not exercised: intake gate enable high at the error beat");
        else
          asleep_closed++;
      end
      if (bench.irq_armed == "irq_config_beat") begin
        config_probes++;
        if (!config_decoded)
          bench.model.fail("irq_config_beat not exercised: no CONFIG decoded at the error beat");
        else
          config_due++;
      end
    end

  final begin
    $display("PROBE irq_beat_asleep: %0d error beats probed, %0d with the intake gate enable low",
             asleep_probes, asleep_closed);
    $display("PROBE irq_config_beat: %0d error beats probed, %0d at a CONFIG decode",
             config_probes, config_due);
  end

endmodule
