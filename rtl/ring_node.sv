// Register ring node: one byte stage that serves an address range. A packet is
// a command byte and two data bytes on consecutive valid cycles, and a cycle
// without valid starts the framing again. Reads of the range leave with their data
// bytes replaced by read_data, taken whole when the high byte passes. After the
// low byte, access pulses for a cycle with the packet's command and data.

module ring_node #(
  parameter logic [6:0] FIRST_ADDRESS = 7'h00,
  parameter logic [6:0] LAST_ADDRESS  = 7'h00,
  parameter bit         RETURNS_DATA  = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  input  logic [15:0] read_data,
  output logic        read_taken,
  output logic        read_done,
  output logic        access,
  output logic        write,
  output logic [6:0]  address,
  output logic [15:0] write_data
);

  typedef enum logic [1:0] {
    COMMAND,
    HIGH_BYTE,
    LOW_BYTE
  } position_t;

  position_t  position;
  logic       hit;
  logic [7:0] low_return;
  logic       returns;
  logic [7:0] byte_out;

  assign returns    = RETURNS_DATA & hit & ~write;
  assign read_taken = in_valid & (position == HIGH_BYTE) & returns;
  assign read_done  = in_valid & (position == LOW_BYTE) & returns;

  always_comb begin
    byte_out = in_data;
    if (in_valid & returns & (position == HIGH_BYTE)) begin
      byte_out = read_data[15:8];
    end
    if (in_valid & returns & (position == LOW_BYTE)) begin
      byte_out = low_return;
    end
  end

  // Byte stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= in_valid;
      out_data  <= byte_out;
    end
  end

  // Framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= COMMAND;
      hit        <= 1'b0;
      write      <= 1'b0;
      address    <= '0;
      low_return <= '0;
      write_data <= '0;
      access     <= 1'b0;
    end else begin
      access <= 1'b0;
      if (!in_valid) begin
        position <= COMMAND;
      end else begin
        case (position)
          COMMAND: begin
            position <= HIGH_BYTE;
            write    <= in_data[7];
            address  <= in_data[6:0];
            hit      <= in_data[6:0] inside {[FIRST_ADDRESS:LAST_ADDRESS]};
          end
          HIGH_BYTE: begin
            position          <= LOW_BYTE;
            write_data[15:8]  <= in_data;
            low_return        <= read_data[7:0];
          end
          default: begin
            position         <= COMMAND;
            write_data[7:0]  <= in_data;
            access           <= hit;
          end
        endcase
      end
    end
  end

endmodule
