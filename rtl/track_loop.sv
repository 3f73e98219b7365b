module track_loop
  import psync_pkg::*;
(
  input  logic                                    clk_loop,
  input  logic                                    rst_loop_n,
  input  logic [SLAVES-1:0]                       ready,
  input  logic [SLAVES-1:0]                       recording,
  input  logic [SLAVES-1:0][DUMP_BITS-1:0]        pointer,
  input  logic [SLAVES-1:0][SNAPSHOT_BITS-1:0]    snapshot,
  input  logic [RECORD_BITS-EXPONENT_BITS-1:0]    read_data,
  input  logic [15:0]                             loop_gains,
  input  logic [SLAVES-1:0]                       loop_enable,
  input  logic [31:0]                             carrier_base,
  input  logic                                    meas_ready,
  output logic [SLAVES-1:0]                       ready_taken,
  output logic                                    history_read,
  output logic [HISTORY_ADDRESS_BITS-1:0]         history_address,
  output logic [SLAVES-1:0][31:0]                 code_offset,
  output logic [SLAVES-1:0][31:0]                 carrier_offset,
  output logic                                    measurement_drop,
  output logic                                    meas_valid,
  output logic [3:0]                              meas_slave,
  output logic [23:0]                             meas_code,
  output logic [15:0]                             meas_carrier,
  output logic [23:0]                             meas_freq,
  output logic [19:0]                             meas_mref
);

  localparam int MEASUREMENT_BITS = 24 + 16 + 24 + 20;
  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_READ = 3'd1;
  localparam logic [2:0] STEP_FIRST_ROUND = 3'd2;
  localparam logic [2:0] STEP_UPDATE = 3'd6;

  logic [2:0]                               step;
  logic [SLAVE_BITS-1:0]                    slave;
  logic [DUMP_BITS-1:0]                     dump_index;
  logic [SNAPSHOT_BITS-1:0]                 dump_snapshot;
  logic [SLAVES-1:0]                        candidate;
  logic                                     selecting;
  logic [SLAVE_BITS-1:0]                    selected;
  logic signed [17:0]                       x;
  logic signed [17:0]                       y;
  logic [15:0]                              z;
  logic signed [17:0]                       round_x;
  logic signed [17:0]                       round_y;
  logic [15:0]                              round_z;
  logic [1:0]                               round;
  logic signed [15:0]                       code_error;
  logic signed [15:0]                       code_error_next;
  logic [SLAVES-1:0][31:0]                  carrier_frequency;
  logic [SLAVES-1:0][31:0]                  code_frequency;
  logic [31:0]                              theta_wide;
  logic [31:0]                              error_wide;
  logic [31:0]                              carrier_frequency_next;
  logic [31:0]                              carrier_offset_next;
  logic [31:0]                              code_frequency_next;
  logic [31:0]                              code_offset_next;
  logic                                     measuring;
  logic [MEASUREMENT_BITS-1:0]              measurement;
  logic [SLAVES-1:0][MEASUREMENT_BITS-1:0]  slot;
  logic [SLAVES-1:0]                        slot_full;
  logic                                     offer;
  logic                                     offering;
  logic [SLAVE_BITS-1:0]                    offered;

  function automatic logic [15:0] angle(input logic [3:0] index);
    case (index)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      4'd14: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  endfunction

  // ready records, lowest slave first, none while its dump is still on the way to the history
  assign candidate = ready & ~ready_taken & ~recording;
  assign selecting = step == STEP_IDLE && candidate != '0;

  always_comb begin
    selected = '0;
    for (int s = SLAVES - 1; s >= 0; s--) begin
      if (candidate[s]) begin
        selected = SLAVE_BITS'(s);
      end
    end
  end

  for (genvar s = 0; s < SLAVES; s++) begin : gen_ready
    always_ff @(posedge clk_loop or negedge rst_loop_n) begin
      if (!rst_loop_n) begin
        ready_taken[s] <= 1'b0;
      end else if (!ready[s]) begin
        ready_taken[s] <= 1'b0;
      end else if (selecting && selected == s) begin
        ready_taken[s] <= 1'b1;
      end
    end
  end

  // sequence of one record
  always_ff @(posedge clk_loop or negedge rst_loop_n) begin
    if (!rst_loop_n) begin
      step <= STEP_IDLE;
      slave <= '0;
      dump_index <= '0;
      dump_snapshot <= '0;
    end else if (selecting) begin
      step <= STEP_READ;
      slave <= selected;
      dump_index <= pointer[selected] - 1'b1;
      dump_snapshot <= snapshot[selected];
    end else if (step == STEP_UPDATE) begin
      step <= STEP_IDLE;
    end else if (step != STEP_IDLE) begin
      step <= step + 1'b1;
    end
  end

  assign history_read = step == STEP_READ;
  assign history_address = {slave, dump_index};

  // cordic, four iterations a cycle
  assign round = 2'(step - STEP_FIRST_ROUND);

  always_comb begin
    logic signed [17:0] next_x;
    logic [3:0]         index;
    if (step == STEP_FIRST_ROUND) begin
      round_x = 18'(signed'(read_data[39:30])) <<< 4;
      round_y = 18'(signed'(read_data[29:20])) <<< 4;
      round_z = '0;
      if (round_x < 0) begin
        round_x = -round_x;
        round_y = -round_y;
        round_z = 16'd32768;
      end
    end else begin
      round_x = x;
      round_y = y;
      round_z = z;
    end
    for (int j = 0; j < 4; j++) begin
      index = {round, 2'(j)};
      if (round_y >= 0) begin
        next_x = round_x + (round_y >>> index);
        round_y = round_y - (round_x >>> index);
        round_z = round_z + angle(index);
      end else begin
        next_x = round_x - (round_y >>> index);
        round_y = round_y + (round_x >>> index);
        round_z = round_z - angle(index);
      end
      round_x = next_x;
    end
  end

  always_ff @(posedge clk_loop or negedge rst_loop_n) begin
    if (!rst_loop_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (step >= STEP_FIRST_ROUND && step < STEP_UPDATE) begin
      x <= round_x;
      y <= round_y;
      z <= round_z;
    end
  end

  // code discriminator
  function automatic logic [20:0] square(input logic [9:0] value);
    logic [9:0] size;
    size = value[9] ? -value : value;
    square = 21'(size) * 21'(size);
  endfunction

  // squares are taken of magnitudes, because signed products summed in one tree stall abc in synthesis
  always_comb begin
    logic [20:0]        early_power;
    logic [20:0]        late_power;
    logic signed [21:0] power_difference;
    logic signed [17:0] scaled;
    early_power = square(read_data[59:50]) + square(read_data[49:40]);
    late_power = square(read_data[19:10]) + square(read_data[9:0]);
    power_difference = signed'({1'b0, early_power}) - signed'({1'b0, late_power});
    scaled = 18'(power_difference >>> 4);
    if (scaled > 18'sd32767) begin
      code_error_next = 16'sd32767;
    end else if (scaled < -18'sd32768) begin
      code_error_next = -16'sd32768;
    end else begin
      code_error_next = 16'(scaled);
    end
  end

  always_ff @(posedge clk_loop or negedge rst_loop_n) begin
    if (!rst_loop_n) begin
      code_error <= '0;
    end else if (step == STEP_FIRST_ROUND) begin
      code_error <= code_error_next;
    end
  end

  // loop filters
  assign theta_wide = 32'(signed'(z));
  assign error_wide = 32'(code_error);

  always_comb begin
    if (loop_enable[slave]) begin
      carrier_frequency_next = carrier_frequency[slave] + (theta_wide << loop_gains[7:4]);
      carrier_offset_next = carrier_frequency_next + (theta_wide << loop_gains[3:0]);
      code_frequency_next = code_frequency[slave] + (error_wide << loop_gains[15:12]);
      code_offset_next = code_frequency_next + (error_wide << loop_gains[11:8]);
    end else begin
      carrier_frequency_next = carrier_frequency[slave];
      carrier_offset_next = carrier_frequency[slave];
      code_frequency_next = code_frequency[slave];
      code_offset_next = code_frequency[slave];
    end
  end

  assign measuring = step == STEP_UPDATE;

  for (genvar s = 0; s < SLAVES; s++) begin : gen_filter
    always_ff @(posedge clk_loop or negedge rst_loop_n) begin
      if (!rst_loop_n) begin
        carrier_frequency[s] <= '0;
        carrier_offset[s] <= '0;
        code_frequency[s] <= '0;
        code_offset[s] <= '0;
      end else if (measuring && slave == s) begin
        carrier_frequency[s] <= carrier_frequency_next;
        carrier_offset[s] <= carrier_offset_next;
        code_frequency[s] <= code_frequency_next;
        code_offset[s] <= code_offset_next;
      end
    end
  end

  // measurement of code, carrier, frequency and master reference
  assign measurement = {dump_snapshot[59:36], dump_snapshot[15:0] + z, 24'((carrier_base + carrier_offset_next) >> 8), dump_snapshot[35:16]};

  // measurement slots, lowest slave first
  // a slot empties when its word moves to the output register, so a newer measurement never changes an offered word
  assign offer = !meas_valid || meas_ready;

  always_comb begin
    offering = 1'b0;
    offered = '0;
    for (int s = SLAVES - 1; s >= 0; s--) begin
      if (slot_full[s]) begin
        offering = 1'b1;
        offered = SLAVE_BITS'(s);
      end
    end
  end

  assign measurement_drop = measuring && slot_full[slave] && !(offer && offered == slave);

  for (genvar s = 0; s < SLAVES; s++) begin : gen_slot
    always_ff @(posedge clk_loop or negedge rst_loop_n) begin
      if (!rst_loop_n) begin
        slot_full[s] <= 1'b0;
        slot[s] <= '0;
      end else if (measuring && slave == s) begin
        slot_full[s] <= 1'b1;
        slot[s] <= measurement;
      end else if (offer && offered == s) begin
        slot_full[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_loop or negedge rst_loop_n) begin
    if (!rst_loop_n) begin
      meas_valid <= 1'b0;
      meas_slave <= '0;
      {meas_code, meas_carrier, meas_freq, meas_mref} <= '0;
    end else if (offer) begin
      meas_valid <= offering;
      if (offering) begin
        meas_slave <= 4'(offered);
        {meas_code, meas_carrier, meas_freq, meas_mref} <= slot[offered];
      end
    end
  end

endmodule
