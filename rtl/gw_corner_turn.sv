module gw_corner_turn (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         admit,
  input  logic         admit_buf,
  input  logic         drop,
  input  logic         drop_buf,

  input  logic         wr_valid,
  input  logic         wr_buf,
  input  logic [5:0]   wr_x,
  input  logic [5:0]   wr_y,
  input  logic [15:0]  wr_data,
  input  logic         wr_last,

  output logic         ready,
  output logic         ready_buf,
  input  logic         take,
  input  logic         rd_valid,
  input  logic [5:0]   rd_x,
  input  logic [2:0]   rd_pair,
  input  logic         release_buf,
  output logic [127:0] rd_data,
  output logic         rd_data_valid,

  output logic [1:0]   buf_free
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    FILLING = 2'd1,
    WRITTEN = 2'd2,
    READING = 2'd3
  } buffer_state_t;

  // buffer ownership
  buffer_state_t state [2];
  logic          read_buf;
  logic          oldest;
  logic [1:0]    written;

  assign written[0] = state[0] == WRITTEN;
  assign written[1] = state[1] == WRITTEN;
  assign ready      = |written;
  assign ready_buf  = &written ? oldest : written[1];

  for (genvar b = 0; b < 2; b++) begin : g_state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[b] <= FREE;
      end else if (admit && admit_buf == b) begin
        state[b] <= FILLING;
      end else if (drop && drop_buf == b) begin
        state[b] <= FREE;
      end else if (wr_valid && wr_last && wr_buf == b && state[b] == FILLING) begin
        state[b] <= WRITTEN;
      end else if (take && ready_buf == b) begin
        state[b] <= READING;
      end else if (release_buf && read_buf == b) begin
        state[b] <= FREE;
      end
    end

    assign buf_free[b] = state[b] == FREE;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buf <= 1'b0;
      oldest   <= 1'b0;
    end else begin
      if (take) begin
        read_buf <= ready_buf;
      end
      // the other buffer may hold an older frame that is still waiting
      if (wr_valid && wr_last && state[wr_buf] == FILLING) begin
        oldest <= written[!wr_buf] ? !wr_buf : wr_buf;
      end
    end
  end

  // bank input registers; bank 2f + (row group mod 2) of buffer f
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [8:0]  bank_address [4];
  logic [15:0] bank_data [4];
  logic [3:0]  bank_lane [4];
  logic [63:0] bank_mask [4];
  logic [63:0] bank_rdata [4];
  logic [63:0] bank_capture [4];

  for (genvar j = 0; j < 4; j++) begin : g_bank
    localparam logic BUFFER = 1'(j / 2);
    localparam logic GROUP  = 1'(j % 2);

    logic read_hit;
    logic write_hit;

    assign read_hit  = rd_valid && read_buf == BUFFER;
    assign write_hit = wr_valid && wr_buf == BUFFER && wr_y[2] == GROUP;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[j] <= 1'b0;
        bank_write[j]  <= 1'b0;
      end else begin
        bank_enable[j] <= read_hit || write_hit;
        bank_write[j]  <= write_hit && !read_hit;
      end
    end

    always_ff @(posedge clk) begin
      bank_address[j] <= read_hit ? {rd_x, rd_pair} : {wr_x, wr_y[5:3]};
      bank_data[j]    <= wr_data;
      bank_lane[j]    <= 4'b0001 << wr_y[1:0];
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_mask
      assign bank_mask[j][16*lane +: 16] = {16{bank_lane[j][lane]}};
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(read_hit && write_hit));

    always_ff @(posedge clk) begin
      bank_capture[j] <= bank_rdata[j];
    end
  end

  // banks
  gw_sram_512x64 u_ct_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_address[0]),
    .wdata  ({4{bank_data[0]}}),
    .wmask  (bank_mask[0]),
    .rdata  (bank_rdata[0])
  );

  gw_sram_512x64 u_ct_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_address[1]),
    .wdata  ({4{bank_data[1]}}),
    .wmask  (bank_mask[1]),
    .rdata  (bank_rdata[1])
  );

  gw_sram_512x64 u_ct_bank2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_address[2]),
    .wdata  ({4{bank_data[2]}}),
    .wmask  (bank_mask[2]),
    .rdata  (bank_rdata[2])
  );

  gw_sram_512x64 u_ct_bank3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_address[3]),
    .wdata  ({4{bank_data[3]}}),
    .wmask  (bank_mask[3]),
    .rdata  (bank_rdata[3])
  );

  // read data: even bank in the low half, odd bank in the high half
  logic [2:0] read_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 3'd0;
    end else begin
      read_delay <= {read_delay[1:0], rd_valid};
    end
  end

  assign rd_data_valid = read_delay[2];
  assign rd_data       = read_buf ? {bank_capture[3], bank_capture[2]} : {bank_capture[1], bank_capture[0]};

endmodule
