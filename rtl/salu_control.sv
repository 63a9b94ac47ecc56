// Core side of the control-plane bridge
module salu_control
  import salu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Held request from the APB side
  input  logic        request,
  input  logic [15:2] request_address,
  input  logic [31:0] request_wdata,
  input  logic        request_write,
  output logic        ack,
  output logic        error,
  output logic [31:0] read_data,

  // Free-slot injection
  input  logic [3:0]  packet_use,
  output logic [3:0]  unit_inject,

  // Slot tables and seeds
  output logic        config_clear,
  output logic [31:0] config_data,
  output logic [3:0]  table_write,
  output logic [3:0]  table_read,
  output logic [3:0]  seed_write,
  output logic [3:0]  config_slot,
  output logic [1:0]  config_register,
  input  logic [31:0] table_data [4],
  input  logic [8:0]  seed [4],

  // Action RAM
  output logic        ram_access,
  output logic        ram_write,
  output logic [8:0]  ram_word,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data,

  // Access fields for the unit ports
  output logic        access_write,
  output logic        access_space,
  output logic [8:0]  access_address,
  output logic [1:0]  access_half_enable,
  output logic [31:0] access_data,
  input  logic [3:0]  cp_rvalid,
  input  logic [63:0] cp_rdata [4]
);

  // Accept a request on its rising edge
  // Neither reset clears the synchronizer or the edge register. A request that stays high across a core
  // reset is then never accepted twice.
  logic request_level;
  logic request_seen;
  logic accept;

  salu_sync u_request_sync (
    .clock   (clk),
    .clear_n (1'b1),
    .d       (request),
    .q       (request_level)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_level;
  end

  assign accept = request_level & ~request_seen;

  // Copy the held access when it is accepted
  logic        pending_valid;
  logic [15:2] address;
  logic [31:0] wdata;
  logic        write;

  always_ff @(posedge clk) begin
    if (accept) begin
      address <= request_address;
      wdata <= request_wdata;
      write <= request_write;
    end
  end

  // Decode the address map
  logic       slot_mapped;
  logic       hit_snapshot;
  logic       hit_seed;
  logic       hit_table;
  logic       hit_action;
  logic       hit_store;
  logic       hit_array;
  logic       high_half;
  logic       stage_low;
  logic       local_target;
  logic       ram_target;
  logic       unit_target;
  logic [1:0] target_unit;

  assign slot_mapped = (address[7:4] < 4'(SLOT_COUNT)) & (address[3:2] != 2'b11);
  assign hit_snapshot = address[15:2] == 14'd0;
  assign hit_seed = address[15:4] == 12'h001;
  assign hit_table = (address[15:10] == 6'b000001) & slot_mapped;
  assign hit_action = address[15:12] == 4'b0001;
  assign hit_store = (address[15:10] == 6'b001000) & slot_mapped;
  assign hit_array = address[15:14] == 2'b01;
  assign high_half = address[2];

  assign stage_low = hit_action & write & ~high_half;
  assign local_target = hit_snapshot | hit_seed | hit_table | stage_low;
  assign ram_target = hit_action & ~stage_low;
  assign unit_target = hit_store | hit_array;
  assign target_unit = hit_array ? address[13:12] : address[9:8];

  // Find a free slot for the target
  // A request that falls before injection comes from an APB reset, and the access is dropped.
  logic       active;
  logic       unit_free;
  logic       ram_free;
  logic       unit_access;
  logic       waiting;
  logic       timeout;
  logic       finish_local;
  logic [7:0] wait_count;

  assign active = pending_valid & request_level;
  assign unit_free = ~packet_use[target_unit];
  assign ram_free = ~|packet_use;
  assign unit_access = active & unit_target & unit_free;
  assign ram_access = active & ram_target & ram_free;
  assign waiting = active & (unit_target & ~unit_free | ram_target & ~ram_free);
  assign timeout = waiting & (wait_count == 8'd255);
  assign finish_local = active & ~unit_target & ~ram_target;

  for (genvar u = 0; u < 4; u++) begin : g_inject
    assign unit_inject[u] = unit_access & (target_unit == 2'(u));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= accept | waiting & ~timeout;
    end
  end

  // Count the slots that were not free
  always_ff @(posedge clk) begin
    if (accept) begin
      wait_count <= 8'd0;
    end else if (waiting) begin
      wait_count <= wait_count + 8'd1;
    end
  end

  // Register the unit read selects
  // A unit access completes six cycles after acceptance at the earliest, and the address holds until
  // then, so the selects of its read data are decoded ahead, off the path from the partition pins. Each
  // half of each unit's word has a select of its own, and so has the snapshot's high half.
  logic [3:0] read_low;
  logic [3:0] read_high;
  logic [3:0] read_snapshot;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      read_low[u] <= (target_unit == 2'(u)) & ~(hit_array & high_half);
      read_high[u] <= (target_unit == 2'(u)) & hit_array & high_half;
      read_snapshot[u] <= (target_unit == 2'(u)) & hit_array & ~write & ~high_half;
    end
  end

  // Track injected accesses until they commit
  logic unit_in_flight;
  logic ram_read_in_flight;
  logic unit_done;

  assign unit_done = unit_in_flight & |(cp_rvalid & (read_low | read_high));

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_in_flight <= 1'b0;
      ram_read_in_flight <= 1'b0;
    end else begin
      unit_in_flight <= unit_access | unit_in_flight & ~unit_done;
      ram_read_in_flight <= ram_access & ~write;
    end
  end

  // Write the slot tables, seeds and staging register
  logic        local_write;
  logic [31:0] snapshot;
  logic [31:0] staging;

  assign local_write = finish_local & write;
  assign config_clear = reset;
  assign config_data = reset ? 32'd0 : wdata;
  assign config_slot = address[7:4];
  assign config_register = address[3:2];

  for (genvar u = 0; u < 4; u++) begin : g_config
    assign table_write[u] = local_write & hit_table & (address[9:8] == 2'(u));
    assign table_read[u] = hit_table & (address[9:8] == 2'(u));
    assign seed_write[u] = local_write & hit_seed & (address[3:2] == 2'(u));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staging <= 32'd0;
    end else if (local_write & stage_low) begin
      staging <= wdata;
    end
  end

  // Drive the action RAM port
  assign ram_write = write;
  assign ram_word = address[11:3];
  assign ram_write_data = {wdata, staging};

  // Hand the access fields to the lanes
  // Each lane copies them into the port registers beside its partition.
  assign access_write = write;
  assign access_space = hit_store;
  assign access_address = hit_array ? address[11:3] : {3'b000, address[7:4], address[3:2]};
  assign access_half_enable = {high_half, ~high_half};
  assign access_data = wdata;

  // Select the read data of the finishing access
  logic [31:0] local_data;
  logic [31:0] unit_half;
  logic [31:0] unit_snapshot;
  logic [31:0] ram_half;

  // The hits are exclusive, and each lane answers only its own table read.
  always_comb begin
    local_data = table_data[0] | table_data[1] | table_data[2] | table_data[3];
    if (hit_snapshot) begin
      local_data = local_data | snapshot;
    end
    if (hit_seed) begin
      local_data = local_data | {23'd0, seed[address[3:2]]};
    end
  end

  always_comb begin
    unit_half = 32'd0;
    unit_snapshot = 32'd0;
    for (int u = 0; u < 4; u++) begin
      unit_half = unit_half | {32{read_low[u]}} & cp_rdata[u][31:0] | {32{read_high[u]}} & cp_rdata[u][63:32];
      unit_snapshot = unit_snapshot | {32{read_snapshot[u]}} & cp_rdata[u][63:32];
    end
  end
  assign ram_half = high_half ? ram_read_data[63:32] : ram_read_data[31:0];

  // Capture the low read's high half
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot <= 32'd0;
    end else if (unit_done & |read_snapshot) begin
      snapshot <= unit_snapshot;
    end else if (ram_read_in_flight & ~high_half) begin
      snapshot <= ram_read_data[63:32];
    end
  end

  // Raise the acknowledge on the commit edge
  // Acknowledge, error and read data are cleared by neither reset: an access that committed before a
  // core reset must still answer OKAY after it.
  logic finish;

  assign finish = finish_local | timeout | ram_access & write | ram_read_in_flight | unit_done;

  always_ff @(posedge clk) begin
    ack <= finish | ack & request_level;
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      error <= timeout | finish_local & ~local_target;
    end
  end

  // Load the read data while an access is open
  // The unit's read data arrives late in the cycle. It passes through data muxes alone, and the load
  // does not wait for cp_rvalid. The APB side reads the register only while ack is high, and it holds
  // from the completing edge on.
  always_ff @(posedge clk) begin
    if (unit_in_flight) begin
      read_data <= unit_half;
    end else if (ram_read_in_flight) begin
      read_data <= ram_half;
    end else if (pending_valid) begin
      read_data <= local_data;
    end
  end

endmodule
