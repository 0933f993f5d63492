// ============================================================================
// ulsc_cmd_tx.sv  four-entry command FIFO and output port
// ============================================================================

module ulsc_cmd_tx (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [15:0] push_data,
  output logic        full,
  output logic        accepted,
  output logic        m_cmd_tvalid,
  input  logic        m_cmd_tready,
  output logic [15:0] m_cmd_tdata
);

  logic [15:0] entries [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        pop;

  assign m_cmd_tvalid = count != 3'd0;
  assign m_cmd_tdata  = entries[read_pointer];
  assign full         = count == 3'd4;
  assign pop          = m_cmd_tvalid & m_cmd_tready;
  assign accepted     = pop;

  // Entry storage
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      entries[0] <= '0;
      entries[1] <= '0;
      entries[2] <= '0;
      entries[3] <= '0;
    end else if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // Pointers and occupancy
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push & ~pop) begin
        count <= count + 3'd1;
      end else if (pop & ~push) begin
        count <= count - 3'd1;
      end
    end
  end

endmodule
