module track_history
  import psync_pkg::*;
(
  input  logic                                    clk_core,
  input  logic                                    rst_core_n,
  input  logic                                    clk_loop,
  input  logic [SLAVES-1:0]                       dumping,
  input  logic [CORRELATORS-1:0][RECORD_BITS-1:0] record,
  input  logic [CORRELATORS-1:0]                  record_valid,
  input  logic [CORRELATORS-1:0]                  record_slot,
  input  logic [SLAVES-1:0]                       ready_taken,
  input  logic                                    loop_read,
  input  logic [HISTORY_ADDRESS_BITS-1:0]         loop_address,
  input  logic                                    register_read,
  input  logic [HISTORY_ADDRESS_BITS-1:0]         register_address,
  output logic [SLAVES-1:0]                       ready,
  output logic [SLAVES-1:0]                       recording,
  output logic [SLAVES-1:0][DUMP_BITS-1:0]        pointer,
  output logic                                    register_grant,
  output logic [RECORD_BITS-1:0]                  read_data
);

  logic [SLAVES-1:0][RECORD_BITS-1:0]  records;
  logic [SLAVES-1:0]                   pending;
  logic [SLAVES-1:0]                   again;
  logic [SLAVES-1:0]                   packed_now;
  logic [SLAVES-1:0]                   written;
  logic [SLAVES-1:0]                   raise;
  logic                                write_enable;
  logic [SLAVE_BITS-1:0]               write_slave;
  logic [HISTORY_ADDRESS_BITS-1:0]     write_address;
  logic [RECORD_BITS-1:0]              write_data;
  logic                                read_enable;
  logic [HISTORY_ADDRESS_BITS-1:0]     read_address;

  // port a drain, lowest slave first
  always_comb begin
    write_enable = 1'b0;
    write_slave = '0;
    for (int s = SLAVES - 1; s >= 0; s--) begin
      if (pending[s]) begin
        write_enable = 1'b1;
        write_slave = SLAVE_BITS'(s);
      end
    end
  end

  assign write_address = {write_slave, pointer[write_slave]};
  assign write_data = records[write_slave];

  for (genvar s = 0; s < SLAVES; s++) begin : gen_slave
    assign packed_now[s] = record_valid[s / 2] && record_slot[s / 2] == 1'(s % 2);
    assign written[s] = write_enable && write_slave == s;
    assign raise[s] = !ready[s] && !ready_taken[s] && (written[s] || again[s]);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        records[s] <= '0;
        pending[s] <= 1'b0;
        pointer[s] <= '0;
      end else if (packed_now[s]) begin
        records[s] <= record[s / 2];
        pending[s] <= 1'b1;
      end else if (written[s]) begin
        pending[s] <= 1'b0;
        pointer[s] <= pointer[s] + 1'b1;
      end
    end

    // a dump is marked from its sample to its port a write, so the loop never pairs a new snapshot with an old pointer
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        recording[s] <= 1'b0;
      end else begin
        recording[s] <= dumping[s] || recording[s] && !written[s];
      end
    end

    // ready handshake
    // a record written while the loop holds its acknowledge raises the request again once the acknowledge falls
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        ready[s] <= 1'b0;
        again[s] <= 1'b0;
      end else begin
        ready[s] <= ready[s] && !ready_taken[s] || raise[s];
        again[s] <= (again[s] || written[s] && ready_taken[s]) && !raise[s];
      end
    end
  end

  // port b, loop first
  // a register read waits one cycle while port a writes the same address, since the macro has no collision handling
  assign register_grant = register_read && !loop_read && !(write_enable && write_address == register_address);
  assign read_enable = loop_read || register_grant;
  assign read_address = loop_read ? loop_address : register_address;

  // 2P 256x32 up to 8 slaves (HISTORY_DEPTH 256), 2P 512x32 above; the default build (3 correlators) keeps the
  // pair outside any generate block, since the flow places them and the checks find them by these names
`ifdef CORRELATORS
  if (HISTORY_DEPTH > 256) begin : gen_memory_512
    psync_sram_2p_512x32 u_memory_low (
      .write_clock(clk_core),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data[31:0]),
      .read_clock(clk_loop),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[31:0])
    );

    psync_sram_2p_512x32 u_memory_high (
      .write_clock(clk_core),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data[RECORD_BITS-1:32]),
      .read_clock(clk_loop),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[RECORD_BITS-1:32])
    );
  end else begin : gen_memory_256
    psync_sram_2p_256x32 u_memory_low (
      .write_clock(clk_core),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data[31:0]),
      .read_clock(clk_loop),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[31:0])
    );

    psync_sram_2p_256x32 u_memory_high (
      .write_clock(clk_core),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data[RECORD_BITS-1:32]),
      .read_clock(clk_loop),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[RECORD_BITS-1:32])
    );
  end
`else
  psync_sram_2p_256x32 u_memory_low (
    .write_clock(clk_core),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[31:0]),
    .read_clock(clk_loop),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[31:0])
  );

  psync_sram_2p_256x32 u_memory_high (
    .write_clock(clk_core),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[RECORD_BITS-1:32]),
    .read_clock(clk_loop),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[RECORD_BITS-1:32])
  );
`endif

endmodule
