module track_cfg
  import psync_pkg::*;
(
  input  logic                                  clk_loop,
  input  logic                                  rst_loop_n,
  input  logic                                  clk_core,
  input  logic                                  rst_core_n,
  input  logic                                  sample_valid,
  input  logic                                  cfg_req,
  input  logic                                  cfg_write,
  input  logic [7:0]                            cfg_addr,
  input  logic [31:0]                           cfg_wdata,
  output logic                                  cfg_ack,
  output logic [31:0]                           cfg_rdata,
  output logic                                  history_request,
  output logic [HISTORY_ADDRESS_BITS-1:0]       history_address,
  input  logic                                  history_grant,
  input  logic [RECORD_BITS-1:0]                read_data,
  input  logic                                  measurement_drop,
  input  logic [SLAVES-1:0][DUMP_BITS-1:0]      pointer,
  input  logic [SLAVES-1:0]                     active,
  input  logic [SLAVES-1:0][31:0]               code_offset,
  input  logic [SLAVES-1:0][31:0]               carrier_offset,
  output logic [15:0]                           loop_gains,
  output logic [31:0]                           code_base,
  output logic [31:0]                           carrier_base,
  output logic [SLAVES-1:0]                     enable,
  output logic [SLAVES-1:0]                     loop_enable,
  output logic [SLAVES-1:0][STAMP_BITS-1:0]     start_sample,
  output logic [SLAVES-1:0][CODE_STAGES-1:0]    seed
);

  // register map
  localparam logic [7:0] SLOTS_SERVED = 8'h00;
  localparam logic [7:0] HISTORY_INDEX = 8'h01;
  localparam logic [7:0] HISTORY_DATA = 8'h02;
  localparam logic [7:0] MEAS_DROPS = 8'h03;
  localparam logic [7:0] LOOP_GAINS = 8'h04;
  localparam logic [7:0] CODE_BASE = 8'h05;
  localparam logic [7:0] CARRIER_BASE = 8'h06;

  // slave blocks 2^SLAVE_BITS words apart from 0x10: addr[7:SLAVE_BITS] selects the block, addr[SLAVE_BITS-1:0] the slave
  localparam int GROUP_BITS = 8 - SLAVE_BITS;
  localparam int FIRST_GROUP = 16 >> SLAVE_BITS;
  localparam logic [GROUP_BITS-1:0] SLAVE_CTRL = GROUP_BITS'(FIRST_GROUP);
  localparam logic [GROUP_BITS-1:0] SLAVE_SEED = GROUP_BITS'(FIRST_GROUP + 1);
  localparam logic [GROUP_BITS-1:0] SLAVE_STATUS = GROUP_BITS'(FIRST_GROUP + 2);
  localparam logic [GROUP_BITS-1:0] CODE_OFFSET = GROUP_BITS'(FIRST_GROUP + 3);
  localparam logic [GROUP_BITS-1:0] CARRIER_OFFSET = GROUP_BITS'(FIRST_GROUP + 4);

  logic [31:0]                slots_served;
  logic [31:0]                meas_drops;
  logic [HISTORY_INDEX_BITS-1:0] history_index;
  logic [31:0]                history_high;
  logic                       history_wait;
  logic                       history_done;
  logic                       accept;
  logic                       history_data;
  logic                       record_read;
  logic [GROUP_BITS-1:0]      group;
  logic [SLAVE_BITS-1:0]      index;
  logic [31:0]                read_value;

  // four-phase port
  assign accept = cfg_req && !cfg_ack && !history_wait && !history_done;
  assign history_data = !cfg_write && cfg_addr == HISTORY_DATA;
  assign record_read = history_data && !history_index[0];
  assign group = cfg_addr[7:SLAVE_BITS];
  assign index = cfg_addr[SLAVE_BITS-1:0];

  always_ff @(posedge clk_loop or negedge rst_loop_n) begin
    if (!rst_loop_n) begin
      cfg_ack <= 1'b0;
      history_wait <= 1'b0;
      history_done <= 1'b0;
    end else begin
      cfg_ack <= cfg_req && (cfg_ack || history_done || accept && !record_read);
      history_wait <= history_wait && !history_grant || accept && record_read;
      history_done <= history_wait && history_grant;
    end
  end

  // read data
  always_comb begin
    case (cfg_addr)
      SLOTS_SERVED: read_value = slots_served;
      HISTORY_INDEX: read_value = 32'(history_index);
      HISTORY_DATA: read_value = history_high;
      MEAS_DROPS: read_value = meas_drops;
      LOOP_GAINS: read_value = 32'(loop_gains);
      CODE_BASE: read_value = code_base;
      CARRIER_BASE: read_value = carrier_base;
      default: begin
        if (32'(index) >= SLAVES) begin
          read_value = '0;
        end else begin
          case (group)
            SLAVE_CTRL: read_value = 32'({start_sample[index], loop_enable[index], enable[index]});
            SLAVE_SEED: read_value = 32'(seed[index]);
            SLAVE_STATUS: read_value = 32'({active[index], 3'b000, pointer[index]});
            CODE_OFFSET: read_value = code_offset[index];
            CARRIER_OFFSET: read_value = carrier_offset[index];
            default: read_value = '0;
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge clk_loop or negedge rst_loop_n) begin
    if (!rst_loop_n) begin
      cfg_rdata <= '0;
    end else if (history_done) begin
      cfg_rdata <= read_data[31:0];
    end else if (accept) begin
      cfg_rdata <= read_value;
    end
  end

  // history index and holding register
  assign history_request = history_wait;
  assign history_address = history_index[HISTORY_INDEX_BITS-1:1];

  always_ff @(posedge clk_loop or negedge rst_loop_n) begin
    if (!rst_loop_n) begin
      history_index <= '0;
      history_high <= '0;
    end else if (history_done) begin
      history_index <= history_index + 1'b1;
      history_high <= read_data[RECORD_BITS-1:32];
    end else if (accept && history_data && !record_read) begin
      history_index <= history_index + 1'b1;
    end else if (accept && cfg_write && cfg_addr == HISTORY_INDEX) begin
      history_index <= cfg_wdata[HISTORY_INDEX_BITS-1:0];
    end
  end

  // configuration
  always_ff @(posedge clk_loop or negedge rst_loop_n) begin
    if (!rst_loop_n) begin
      loop_gains <= '0;
      code_base <= CODE_BASE_RESET;
      carrier_base <= '0;
    end else if (accept && cfg_write) begin
      case (cfg_addr)
        LOOP_GAINS: loop_gains <= cfg_wdata[15:0];
        CODE_BASE: code_base <= cfg_wdata;
        CARRIER_BASE: carrier_base <= cfg_wdata;
        default: ;
      endcase
    end
  end

  for (genvar s = 0; s < SLAVES; s++) begin : gen_slave
    always_ff @(posedge clk_loop or negedge rst_loop_n) begin
      if (!rst_loop_n) begin
        enable[s] <= 1'b0;
        loop_enable[s] <= 1'b0;
        start_sample[s] <= '0;
        seed[s] <= CODE_STAGES'(s + 1);
      end else if (accept && cfg_write && index == s) begin
        if (group == SLAVE_CTRL) begin
          {start_sample[s], loop_enable[s], enable[s]} <= cfg_wdata[STAMP_BITS+1:0];
        end
        if (group == SLAVE_SEED) begin
          seed[s] <= cfg_wdata[CODE_STAGES-1:0];
        end
      end
    end
  end

  // counters
  always_ff @(posedge clk_loop or negedge rst_loop_n) begin
    if (!rst_loop_n) begin
      meas_drops <= '0;
    end else if (measurement_drop) begin
      meas_drops <= meas_drops + 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slots_served <= '0;
    end else if (sample_valid) begin
      slots_served <= slots_served + 32'(CORRELATORS);
    end
  end

endmodule
