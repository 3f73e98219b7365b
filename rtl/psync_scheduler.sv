module psync_scheduler
  import psync_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic                      sample_epoch,
  input  logic                      sched_enable,
  input  logic [15:0]               slot_length,
  input  logic [8:0]                slot_count,
  input  logic                      table_req,
  input  logic                      table_write,
  input  logic [7:0]                table_address,
  input  logic [31:0]               table_wdata,
  output logic                      table_ack,
  output logic [31:0]               table_rdata,
  output logic [NETWORK_SLAVES-1:0] window
);

  localparam logic [16:0] MSAMPLE_LAST = '1;
  localparam logic [8:0] SLOT_LAST = '1;

  // configuration applied from the epoch sample on
  logic        applied_enable;
  logic [15:0] applied_length;
  logic [8:0]  applied_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      applied_enable <= 1'b0;
      applied_length <= 16'd0;
      applied_count <= 9'd0;
    end else if (sample_epoch) begin
      applied_enable <= sched_enable;
      applied_length <= slot_length;
      applied_count <= slot_count;
    end
  end

  // samples since the master epoch, and the slot they fall in
  logic [16:0] msample;
  logic [15:0] offset;
  logic [8:0]  slot;
  logic        slot_end;

  assign slot_end = (offset + 16'd1) == applied_length;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      msample <= MSAMPLE_LAST;
      offset <= 16'd0;
      slot <= 9'd0;
    end else if (sample_epoch) begin
      msample <= 17'd0;
      offset <= 16'd0;
      slot <= 9'd0;
    end else begin
      if (msample != MSAMPLE_LAST) begin
        msample <= msample + 17'd1;
      end
      if (slot_end) begin
        offset <= 16'd0;
        if (slot != SLOT_LAST) begin
          slot <= slot + 9'd1;
        end
      end else begin
        offset <= offset + 16'd1;
      end
    end
  end

  // one table read at the first sample of each open slot, two cycles ahead of the broadcast
  logic open;
  logic schedule_read;

  assign open = applied_enable & (slot < applied_count) & (msample != MSAMPLE_LAST);
  assign schedule_read = open & (offset == 16'd0);

  // register access to the table in a cycle without a scheduler read
  logic        access;
  logic        access_issued;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_data;

  assign access = table_req & ~table_ack & ~access_issued & ~schedule_read;
  assign memory_enable = schedule_read | access;
  assign memory_write = access & table_write;
  assign memory_address = schedule_read ? slot[7:0] : table_address;

  psync_sram_1p_256x32 u_table (
    .clock(clock),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(table_wdata),
    .read_data(memory_data)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_issued <= 1'b0;
      table_ack <= 1'b0;
      table_rdata <= 32'd0;
    end else begin
      access_issued <= access;
      if (access_issued) begin
        table_ack <= 1'b1;
        table_rdata <= memory_data;
      end else if (!table_req) begin
        table_ack <= 1'b0;
      end
    end
  end

  // slot word of the sample, from the read just done or held since the slot began
  logic        window_open;
  logic        word_read;
  logic [31:0] word;
  logic [31:0] slot_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_open <= 1'b0;
      word_read <= 1'b0;
      slot_word <= 32'd0;
    end else begin
      window_open <= open;
      word_read <= schedule_read;
      slot_word <= word;
    end
  end

  assign word = word_read ? memory_data : slot_word;

  // entries {valid, 0, id[5:0]}
  always_comb begin
    window = '0;
    for (int id = 0; id < NETWORK_SLAVES; id++) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (word[8 * entry + 7] && word[8 * entry +: 6] == 6'(id)) begin
          window[id] = window_open;
        end
      end
    end
  end

endmodule
