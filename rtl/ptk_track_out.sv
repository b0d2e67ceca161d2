module ptk_track_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  input  logic        record_push,
  input  logic [63:0] record_data,
  input  logic        record_last,
  output logic        record_ready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        output_open;

  // m_axis_tready reaches only these enables, to keep the port path short
  assign output_open  = ~m_axis_tvalid | m_axis_tready;
  assign record_ready = ~skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (restart) begin
      // a record on offer stays offered until it is transferred; the skid entry is cleared
      m_axis_tvalid <= m_axis_tvalid & ~m_axis_tready;
      skid_valid    <= 1'b0;
    end else begin
      if (output_open) begin
        m_axis_tvalid <= skid_valid | record_push;
      end
      skid_valid <= ~output_open & (skid_valid | record_push);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else if (output_open) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tlast <= skid_last;
      end else if (record_push) begin
        m_axis_tdata <= record_data;
        m_axis_tlast <= record_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (record_push && !output_open) begin
      skid_data <= record_data;
      skid_last <= record_last;
    end
  end

endmodule
