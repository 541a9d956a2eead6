module gw_out_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eof,
  input  logic        pix_buf,
  output logic        out_ready,
  output logic        hdr_sel,
  input  logic [15:0] hdr_scan_x,
  input  logic [15:0] hdr_scan_y,
  input  logic [15:0] hdr_seq,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,
  output logic        frame_sent,
  output logic        active
);

  // two-entry item queue, entry 0 at the head
  logic [15:0] item_data [2];
  logic [1:0]  item_sof;
  logic [1:0]  item_eof;
  logic [1:0]  item_count;

  // header of the frame whose first pixel is queued
  logic [15:0] hdr_word [3];
  logic [1:0]  hdr_sent;

  logic take;
  logic load;
  logic head_valid;
  logic send_header;
  logic pop;

  assign hdr_sel     = pix_buf;
  assign take        = out_ready & pix_valid;
  assign load        = ~m_axis_tvalid | m_axis_tready;
  assign head_valid  = item_count != 2'd0;
  assign send_header = head_valid & item_sof[0] & (hdr_sent != 2'd3);
  assign pop         = load & head_valid & ~send_header;

  logic [1:0] count_next;

  assign count_next = item_count + 2'(take) - 2'(pop);

  // queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_count <= 2'd0;
      out_ready  <= 1'b0;
    end else begin
      item_count <= count_next;
      out_ready  <= count_next != 2'd2;
    end
  end

  logic write_slot;

  assign write_slot = item_count == 2'd2 || (item_count == 2'd1 && !pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_sof <= 2'b00;
      item_eof <= 2'b00;
    end else begin
      if (pop) begin
        item_sof[0] <= item_sof[1];
        item_eof[0] <= item_eof[1];
      end
      if (take) begin
        item_sof[write_slot] <= pix_sof;
        item_eof[write_slot] <= pix_eof;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      item_data[0] <= item_data[1];
    end
    if (take) begin
      item_data[write_slot] <= pix_data;
    end
  end

  // header copy at the first pixel, so that a reused side-store entry cannot change it
  always_ff @(posedge clk) begin
    if (take && pix_sof) begin
      hdr_word[0] <= hdr_scan_x;
      hdr_word[1] <= hdr_scan_y;
      hdr_word[2] <= hdr_seq;
    end
  end

  // output beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 1'b0;
      hdr_sent      <= 2'd0;
      frame_sent    <= 1'b0;
    end else begin
      frame_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      if (load) begin
        m_axis_tvalid <= head_valid;
        m_axis_tlast  <= item_eof[0] & ~send_header;
        m_axis_tuser  <= send_header;
        if (send_header) begin
          hdr_sent <= hdr_sent + 2'd1;
        end else if (pop) begin
          hdr_sent <= 2'd0;
        end
      end
    end
  end

  logic [15:0] header_beat;

  always_comb begin
    case (hdr_sent)
      2'd0:    header_beat = hdr_word[0];
      2'd1:    header_beat = hdr_word[1];
      default: header_beat = hdr_word[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= send_header ? header_beat : item_data[0];
    end
  end

  assign active = m_axis_tvalid | head_valid | frame_sent;

endmodule
