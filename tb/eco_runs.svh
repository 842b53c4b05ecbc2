// Lending revision runs, built with LENDING_RULE

localparam logic [11:0] REG_LEND_CTRL = 12'h00C;

// Class 2's strict bit cleared by a register-side reset alone, then by a core
// reset
task automatic run_eco_reset();
  run_program("tests/cases/eco_reset.hex");
  $display("eco_reset: register-side reset during traffic");
  pulse_cfg_reset(8);
  reg_check(REG_LEND_CTRL, 32'h0, 32'hFFFF_FFFF);
  drain(3000);
  check_sequences(1);
  check_counters();

  // The old value survives neither a reset before the write's decode nor
  // one after it
  for (int delay = 0; delay < 5; delay++) begin
    $display("eco_reset: register-side reset %0d cycles into a LEND_CTRL write", delay);
    reg_write(REG_LEND_CTRL, 32'h4);
    fork
      reg_write(REG_LEND_CTRL, 32'h1);
      begin
        @(posedge reg_req);
        repeat (delay) @(negedge cfg_clk);
        pulse_cfg_reset(3);
      end
    join
    reg_check(REG_LEND_CTRL, 32'h0, 32'hFFFF_FFFF);
  end

  $display("eco_reset: core reset, LEND_CTRL read at once");
  reg_write(REG_LEND_CTRL, 32'h4);
  reg_check(REG_LEND_CTRL, 32'h4, 32'hFFFF_FFFF);
  assert_core_reset();
  wait_cycles(40);
  release_core_reset();
  reg_check(REG_LEND_CTRL, 32'h0, 32'hFFFF_FFFF);
  wait_clear_done();
  run_program("tests/cases/eco_reset_after.hex");
endtask

task automatic run_eco(input string name);
  case (name)
    "eco_smoke": run_program("tests/cases/eco_smoke.hex");
    "eco_lending": begin
      run_program("tests/cases/eco_classes.hex");
      run_program("tests/cases/eco_traffic.hex");
    end
    "eco_reset": run_eco_reset();
    default: fail($sformatf("unknown lending revision test %s", name));
  endcase
endtask
