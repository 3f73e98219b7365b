module psync_regport
  import psync_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,
  output logic                        sched_enable,
  output logic                        cancel_enable,
  output logic                        cancel_adapt,
  output logic [15:0]                 slot_length,
  output logic [8:0]                  slot_count,
  output logic [3:0]                  step,
  output logic [3:0]                  rq_shift,
  input  logic [19:0]                 w0_re,
  input  logic [19:0]                 w0_im,
  input  logic [19:0]                 w1_re,
  input  logic [19:0]                 w1_im,
  input  logic [31:0]                 corr_drops,
  output logic                        history_req,
  output logic [COMBINER_ADDRESS_BITS-1:0] history_address,
  input  logic                        history_valid,
  input  logic [127:0]                history_data,
  output logic [ID_BITS-1:0]          history_slave,
  input  logic [3:0]                  valid_epochs,
  input  logic [2:0]                  epoch_pointer,
  output logic                        table_req,
  output logic                        table_write,
  output logic [7:0]                  table_address,
  output logic [31:0]                 table_wdata,
  input  logic                        table_ack,
  input  logic [31:0]                 table_rdata,
  output logic [PARTITIONS-1:0]       cfg_req,
  output logic                        cfg_write,
  output logic [7:0]                  cfg_addr,
  output logic [31:0]                 cfg_wdata,
  input  logic [PARTITIONS-1:0]       cfg_ack,
  input  logic [PARTITIONS-1:0][31:0] cfg_rdata
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SLOT_LENGTH = 8'h02;
  localparam logic [7:0] ADDRESS_SLOT_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_CANCEL_CFG = 8'h04;
  localparam logic [7:0] ADDRESS_W0_RE = 8'h05;
  localparam logic [7:0] ADDRESS_W0_IM = 8'h06;
  localparam logic [7:0] ADDRESS_W1_RE = 8'h07;
  localparam logic [7:0] ADDRESS_W1_IM = 8'h08;
  localparam logic [7:0] ADDRESS_CORR_DROPS = 8'h09;
  localparam logic [7:0] ADDRESS_HISTORY_INDEX = 8'h0A;
  localparam logic [7:0] ADDRESS_HISTORY_DATA = 8'h0B;
  localparam logic [7:0] ADDRESS_VALID_EPOCHS = 8'h0C;
  localparam logic [31:0] BLOCK_ID = {8'h50, 8'h53, 8'(PARTITIONS), 8'(CORRELATORS)};

  typedef enum logic [2:0] {
    IDLE,
    FINISH,
    TABLE,
    PARTITION,
    HISTORY
  } state_t;

  // north inputs registered ahead of any decode
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= 12'd0;
      request_data <= 32'd0;
    end else begin
      request <= reg_req;
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // decode
  state_t     state;
  logic [COMBINER_INDEX_BITS-1:0] history_index;
  logic [7:0] word;
  logic [1:0] partition;
  logic       region_top;
  logic       region_table;
  logic       region_partition;
  logic       blocked;
  logic       start;
  logic       top_write;
  logic       history_read;
  logic       history_fetch;
  logic       history_step;

  assign word = request_address[7:0];
  assign partition = request_address[9:8];
  assign region_top = request_address[11:8] == 4'h0;
  assign region_table = request_address[11:8] == 4'h1;
  assign region_partition = request_address[11:10] == 2'b01;
  assign blocked = (region_table & table_ack) | (region_partition & cfg_ack[partition]);
  assign start = (state == IDLE) & request & ~reg_ack & ~blocked;
  assign top_write = start & region_top & request_write;
  assign history_read = start & region_top & ~request_write & (word == ADDRESS_HISTORY_DATA);
  assign history_fetch = history_read & (history_index[1:0] == 2'd0);
  assign history_step = (history_read & ~history_fetch) | ((state == HISTORY) & history_valid);

  // top registers
  logic [127:0] holding;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sched_enable <= 1'b0;
      cancel_enable <= 1'b0;
      cancel_adapt <= 1'b0;
      slot_length <= SLOT_LENGTH_RESET;
      slot_count <= SLOT_COUNT_RESET;
      step <= STEP_RESET;
      rq_shift <= RQ_SHIFT_RESET;
    end else if (top_write) begin
      case (word)
        ADDRESS_CONTROL: begin
          sched_enable <= request_data[0];
          cancel_enable <= request_data[1];
          cancel_adapt <= request_data[2];
        end
        ADDRESS_SLOT_LENGTH: begin
          slot_length <= request_data[15:0];
        end
        ADDRESS_SLOT_COUNT: begin
          slot_count <= request_data[8:0];
        end
        ADDRESS_CANCEL_CFG: begin
          step <= request_data[3:0];
          rq_shift <= request_data[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      history_index <= '0;
    end else if (top_write && word == ADDRESS_HISTORY_INDEX) begin
      history_index <= request_data[COMBINER_INDEX_BITS-1:0];
    end else if (history_step) begin
      history_index <= history_index + COMBINER_INDEX_BITS'(1);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      holding <= 128'd0;
    end else if (state == HISTORY && history_valid) begin
      holding <= history_data;
    end
  end

  // {id, epoch, word}
  assign history_address = history_index[COMBINER_INDEX_BITS-1:2];
  assign history_slave = history_index[COMBINER_INDEX_BITS-1:EPOCH_BITS+2];

  // read data of an access carried out at once
  logic [31:0] top_data;

  always_comb begin
    case (word)
      ADDRESS_ID: top_data = BLOCK_ID;
      ADDRESS_CONTROL: top_data = {29'd0, cancel_adapt, cancel_enable, sched_enable};
      ADDRESS_SLOT_LENGTH: top_data = {16'd0, slot_length};
      ADDRESS_SLOT_COUNT: top_data = {23'd0, slot_count};
      ADDRESS_CANCEL_CFG: top_data = {20'd0, rq_shift, 4'd0, step};
      ADDRESS_W0_RE: top_data = 32'($signed(w0_re));
      ADDRESS_W0_IM: top_data = 32'($signed(w0_im));
      ADDRESS_W1_RE: top_data = 32'($signed(w1_re));
      ADDRESS_W1_IM: top_data = 32'($signed(w1_im));
      ADDRESS_CORR_DROPS: top_data = corr_drops;
      ADDRESS_HISTORY_INDEX: top_data = 32'(history_index);
      ADDRESS_HISTORY_DATA: top_data = holding[32 * history_index[1:0] +: 32];
      ADDRESS_VALID_EPOCHS: top_data = {21'd0, epoch_pointer, 4'd0, valid_epochs};
      default: top_data = 32'd0;
    endcase
    if (!region_top) begin
      top_data = 32'd0;
    end
  end

  // access sequence
  logic finish;

  assign finish = (state == FINISH)
                | ((state == TABLE) & table_ack)
                | ((state == PARTITION) & cfg_ack[partition])
                | ((state == HISTORY) & history_valid);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (region_table) begin
              state <= TABLE;
            end else if (region_partition) begin
              state <= PARTITION;
            end else if (history_fetch) begin
              state <= HISTORY;
            end else begin
              state <= FINISH;
            end
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      table_req <= 1'b0;
      cfg_req <= '0;
      history_req <= 1'b0;
    end else begin
      table_req <= (start & region_table) | (table_req & ~table_ack);
      for (int p = 0; p < PARTITIONS; p++) begin
        cfg_req[p] <= (start & region_partition & (partition == 2'(p))) | (cfg_req[p] & ~cfg_ack[p]);
      end
      history_req <= history_fetch | (history_req & ~history_valid);
    end
  end

  assign table_write = request_write;
  assign table_address = word;
  assign table_wdata = request_data;
  assign cfg_write = request_write;
  assign cfg_addr = word;
  assign cfg_wdata = request_data;

  // acknowledge falls on the first edge that finds reg_req low
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= finish | (reg_ack & reg_req);
      if (start) begin
        reg_rdata <= top_data;
      end else if (state == TABLE && table_ack) begin
        reg_rdata <= table_rdata;
      end else if (state == PARTITION && cfg_ack[partition]) begin
        reg_rdata <= cfg_rdata[partition];
      end else if (state == HISTORY && history_valid) begin
        reg_rdata <= history_data[31:0];
      end
    end
  end

endmodule
