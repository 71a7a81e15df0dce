// One checker in every clock gate cell. The gated clock must stay stopped
// while the domain is quiet, apart from ingest, whose gate stays open while a
// matrix buffer is free. It must run in every cycle of a reset, which opens
// each gate, and the register file's in every APB write access.
module gate_check (
  input logic clock,
  input logic gated
);
  import gate_watch::*;

  unit_t unit = UNIT_OTHER;
  string name = "";
  bit pulsed = 1'b0;

  initial begin
    name = $sformatf("%m");
    for (int index = name.len() - 1; index > 0; index--) begin
      if (name[index] == ".") begin
        name = name.substr(0, index - 1);
        break;
      end
    end
    unit = unit_of(name);
    watched[unit]++;
  end

  function automatic bit must_stop();
    if (unit == UNIT_APB) begin
      return apb_quiet;
    end
    return unit != UNIT_OTHER && unit != UNIT_INGEST && core_quiet;
  endfunction

  function automatic bit must_run();
    if (unit == UNIT_APB) begin
      return apb_reset || apb_writing;
    end
    return unit != UNIT_OTHER && (core_reset || (core_quiet && unit == UNIT_INGEST));
  endfunction

  always @(posedge gated) begin
    pulsed = 1'b1;
    edges[unit]++;
    if (must_stop() && fault == "") begin
      fault = $sformatf("clock gate %s runs while its unit is idle", name);
    end
  end

  always @(negedge clock) begin
    if (must_run() && !pulsed && fault == "") begin
      fault = $sformatf("clock gate %s is stopped while its unit must run", name);
    end
    pulsed = 1'b0;
  end
endmodule

bind ICGx1_ASAP7_75t_L gate_check u_gate_check (
  .clock(CLK),
  .gated(GCLK)
);
