module psync_combiner
  import psync_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic [PARTITIONS-1:0]       meas_valid,
  output logic [PARTITIONS-1:0]       meas_ready,
  input  logic [PARTITIONS-1:0][3:0]  meas_slave,
  input  logic [PARTITIONS-1:0][23:0] meas_code,
  input  logic [PARTITIONS-1:0][15:0] meas_carrier,
  input  logic [PARTITIONS-1:0][23:0] meas_freq,
  input  logic [PARTITIONS-1:0][19:0] meas_mref,
  output logic                        corr_valid,
  input  logic                        corr_ready,
  output logic [5:0]                  corr_slave,
  output logic [23:0]                 corr_code,
  output logic [15:0]                 corr_carrier,
  output logic [23:0]                 corr_freq,
  output logic [31:0]                 corr_drops,
  input  logic                        history_req,
  input  logic [COMBINER_ADDRESS_BITS-1:0] history_address,
  output logic                        history_valid,
  output logic [127:0]                history_data,
  input  logic [ID_BITS-1:0]          history_slave,
  output logic [3:0]                  valid_epochs,
  output logic [2:0]                  epoch_pointer
);

  typedef enum logic [1:0] {
    EMPTY,
    WRITE,
    PENDING
  } stage_t;

  stage_t stage;

  // arbitration, lowest partition first
  logic [PARTITIONS-1:0] grant;
  logic [1:0]            winner;
  logic                  offered;
  logic                  take;

  always_comb begin
    grant = '0;
    winner = 2'd0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (meas_valid[p]) begin
        grant = '0;
        grant[p] = 1'b1;
        winner = 2'(p);
      end
    end
  end

  assign offered = |meas_valid;
  assign take = (stage == EMPTY) & offered;
  assign meas_ready = (stage == EMPTY) ? grant : '0;

  // epoch pointer and valid-epoch count per slave ID
  logic [NETWORK_SLAVES-1:0][EPOCH_BITS-1:0] pointer;
  logic [NETWORK_SLAVES-1:0][3:0]            count;
  logic [ID_BITS-1:0]                        take_id;

  // meas_slave[3] is 0 while a partition holds eight slaves or fewer (CORRELATORS up to 4)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                                take_slave;
  /* verilator lint_on UNUSEDSIGNAL */

  assign take_slave = meas_slave[winner];
  assign take_id = ID_BITS'(winner * SLAVES + take_slave[SLAVE_BITS-1:0]);
  assign valid_epochs = count[history_slave];
  assign epoch_pointer = pointer[history_slave];

  // measurement taken, its previous entry being read
  logic [ID_BITS-1:0]    entry_id;
  logic [EPOCH_BITS-1:0] entry_pointer;
  logic                  entry_previous;
  logic [23:0]           entry_code;
  logic [15:0]           entry_carrier;
  logic [23:0]           entry_freq;
  logic [19:0]           entry_mref;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_id <= '0;
      entry_pointer <= '0;
      entry_previous <= 1'b0;
      entry_code <= 24'd0;
      entry_carrier <= 16'd0;
      entry_freq <= 24'd0;
      entry_mref <= 20'd0;
    end else if (take) begin
      entry_id <= take_id;
      entry_pointer <= pointer[take_id];
      entry_previous <= count[take_id] != 4'd0;
      entry_code <= meas_code[winner];
      entry_carrier <= meas_carrier[winner];
      entry_freq <= meas_freq[winner];
      entry_mref <= meas_mref[winner];
    end
  end

  // master reference subtraction
  logic [23:0] new_code;
  logic [15:0] new_carrier;
  logic [15:0] carrier_change;

  assign new_code = {entry_code[23:7] - entry_mref[16:0], entry_code[6:0]};
  assign new_carrier = entry_carrier - {entry_mref[19:17], 13'd0};

  // history: read the previous entry on the take, write the new one on the next edge
  logic                  write;
  logic                  history_grant;
  logic                  memory_enable;
  logic [COMBINER_ADDRESS_BITS-1:0] memory_address;
  logic [63:0]           low_data;
  logic [63:0]           high_data;

  assign write = stage == WRITE;
  assign history_grant = (stage == EMPTY) & ~offered & history_req & ~history_valid;
  assign memory_enable = take | write | history_grant;

  always_comb begin
    if (write) begin
      memory_address = {entry_id, entry_pointer};
    end else if (take) begin
      memory_address = {take_id, pointer[take_id] - 3'd1};
    end else begin
      memory_address = history_address;
    end
  end

  // 1P 256x64 up to 32 network slaves (COMBINER_DEPTH 256), 1P 512x64 above; the default build keeps the pair
  // outside any generate block, since the flow and its engineering changes name them
`ifdef CORRELATORS
  if (COMBINER_DEPTH > 256) begin : gen_memory_512
    psync_sram_1p_512x64 u_memory_low (
      .clock(clock),
      .enable(memory_enable),
      .write(write),
      .address(memory_address),
      .write_data({entry_mref, new_code, new_carrier, 4'd0}),
      .read_data(low_data)
    );

    psync_sram_1p_512x64 u_memory_high (
      .clock(clock),
      .enable(memory_enable),
      .write(write),
      .address(memory_address),
      .write_data({entry_code, entry_carrier, entry_freq}),
      .read_data(high_data)
    );
  end else begin : gen_memory_256
    psync_sram_1p_256x64 u_memory_low (
      .clock(clock),
      .enable(memory_enable),
      .write(write),
      .address(memory_address),
      .write_data({entry_mref, new_code, new_carrier, 4'd0}),
      .read_data(low_data)
    );

    psync_sram_1p_256x64 u_memory_high (
      .clock(clock),
      .enable(memory_enable),
      .write(write),
      .address(memory_address),
      .write_data({entry_code, entry_carrier, entry_freq}),
      .read_data(high_data)
    );
  end
`else
  psync_sram_1p_256x64 u_memory_low (
    .clock(clock),
    .enable(memory_enable),
    .write(write),
    .address(memory_address),
    .write_data({entry_mref, new_code, new_carrier, 4'd0}),
    .read_data(low_data)
  );

  psync_sram_1p_256x64 u_memory_high (
    .clock(clock),
    .enable(memory_enable),
    .write(write),
    .address(memory_address),
    .write_data({entry_code, entry_carrier, entry_freq}),
    .read_data(high_data)
  );
`endif

  assign history_data = {high_data, low_data};
  assign carrier_change = new_carrier - low_data[19:4];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pointer <= '0;
      count <= '0;
    end else if (write) begin
      pointer[entry_id] <= entry_pointer + 3'd1;
      if (count[entry_id] != 4'(EPOCHS)) begin
        count[entry_id] <= count[entry_id] + 4'd1;
      end
    end
  end

  // a correction formed while the register is full waits one edge to learn whether that word was taken
  logic load;
  logic drop;

  assign load = ((write & entry_previous) | (stage == PENDING)) & ~corr_valid;
  assign drop = (stage == PENDING) & corr_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage <= EMPTY;
      history_valid <= 1'b0;
    end else begin
      history_valid <= history_grant;
      case (stage)
        EMPTY: begin
          if (take) begin
            stage <= WRITE;
          end
        end
        WRITE: begin
          if (entry_previous && corr_valid) begin
            stage <= PENDING;
          end else begin
            stage <= EMPTY;
          end
        end
        default: begin
          stage <= EMPTY;
        end
      endcase
    end
  end

  // correction register at the east pins
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      corr_valid <= 1'b0;
      corr_slave <= 6'd0;
      corr_code <= 24'd0;
      corr_carrier <= 16'd0;
      corr_freq <= 24'd0;
    end else begin
      corr_valid <= load | (corr_valid & ~corr_ready);
      if (load) begin
        corr_slave <= 6'(entry_id);
        corr_code <= new_code;
        corr_carrier <= new_carrier;
        corr_freq <= 24'($signed(carrier_change));
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      corr_drops <= 32'd0;
    end else if (drop) begin
      corr_drops <= corr_drops + 32'd1;
    end
  end

endmodule
