// Surat-SALU pin monitors
`timescale 1ns / 1ps

// Register-array bank monitor
// The unit and bank come from the instance path, which holds u_unitN and g_bank[B].
module salu_regfile_monitor (
  input logic read_clock,
  input logic read_enable,
  input logic write_clock,
  input logic write_enable
);

  import salu_pins_pkg::*;

  int unit = -1;
  int bank = -1;
  int reads = 0;
  int writes = 0;
  int failures = 0;

  function automatic int digit_after(string path, string key);
    byte character;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        character = path.getc(i + key.len());
        if (character >= "0" && character <= "9")
          return int'(character - "0");
      end
    end
    return -1;
  endfunction

  function automatic void report(string message);
    failures++;
    if (failures <= 5)
      $display("[%t] PIN FAIL unit %0d bank %0d: %s", $realtime, unit, bank, message);
  endfunction

  // find the unit and bank
  initial begin
    unit = digit_after($sformatf("%m"), "u_unit");
    bank = digit_after($sformatf("%m"), "g_bank[");
    if (unit >= 0 && unit < salu_pkg::UNIT_COUNT && bank >= 0 && bank < BANKS) begin
      $display("pin monitor on unit %0d bank %0d", unit, bank);
    end else begin
      $display("pin monitor without a unit and bank at %m");
      unit = -1;
    end
  end

  // A bank is read only for edge 4 of a packet or of a control-plane array access on that bank. An unknown
  // enable counts as asserted.
  always @(posedge read_clock) begin
    if (unit >= 0 && armed && read_enable !== 1'b0) begin
      reads++;
      if (!read_explained[unit][bank]) begin
        if (read_allowance[unit][bank] > 0)
          read_allowance[unit][bank]--;
        else
          report("read with no packet or control-plane array access on the bank");
      end
    end
  end

  // A word is written only at edge 7 of a packet or of a control-plane array write, never for a read
  always @(posedge write_clock) begin
    if (unit >= 0 && armed && write_enable !== 1'b0) begin
      writes++;
      if (!write_explained[unit][bank]) begin
        if (write_allowance[unit][bank] > 0)
          write_allowance[unit][bank]--;
        else
          report("write with no packet or control-plane array write on the bank");
      end
    end
  end

  final begin
    if (unit >= 0)
      $display("pin monitor, unit %0d bank %0d: %0d reads and %0d writes judged, %0d failures", unit, bank, reads,
               writes, failures);
  end

endmodule

// Action-word clock gate monitor
// It is bound to every clock gate wrapper and watches only the one under u_action.
module salu_action_gate_monitor (
  input logic clock,
  input logic enable,
  input logic test_enable
);

  import salu_pins_pkg::*;

  bit watching = 1'b0;
  int loads = 0;
  int failures = 0;

  // pick the action word's gate
  initial begin
    string path;
    string key;
    path = $sformatf("%m");
    key = "u_action.u_action_gate.";
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key)
        watching = 1'b1;
    end
    if (watching)
      $display("pin monitor on the action-word clock gate");
  end

  // While test_enable is low, the gate opens only for edge 3 of a packet that uses a unit or of a
  // control-plane read of the action RAM. The enable is sampled at the edge that it opens the gate for.
  always @(posedge clock) begin
    if (watching && armed && test_enable === 1'b0 && enable !== 1'b0) begin
      loads++;
      if (!load_explained) begin
        if (load_allowance > 0) begin
          load_allowance--;
        end else begin
          failures++;
          if (failures <= 5)
            $display("[%t] PIN FAIL action-word clock gate open with no packet or action read to load", $realtime);
        end
      end
    end
  end

  final begin
    if (watching)
      $display("pin monitor, action-word clock gate: %0d loads judged, %0d failures", loads, failures);
  end

endmodule

// Monitors on the wrapper pins
bind salu_regfile salu_regfile_monitor u_monitor (
  .read_clock   (read_clock),
  .read_enable  (read_enable),
  .write_clock  (write_clock),
  .write_enable (write_enable)
);

bind salu_clock_gate salu_action_gate_monitor u_monitor (
  .clock       (clock),
  .enable      (enable),
  .test_enable (test_enable)
);
