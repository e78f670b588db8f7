// Four-phase handshake between the register ring and the core registers. The ring
// side raises req with the command held in its own registers, and the core side
// answers with ack once the access is done. A write is applied only when the
// dealer reports that no tag is outstanding. Each side clears when the other
// domain is in reset, through a synchronizer of its own.

module ring_core_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        access,
  input  logic        access_write,
  input  logic [6:0]  access_address,
  input  logic [15:0] access_data,
  input  logic        status_taken,
  input  logic        status_read,
  output logic [2:0]  ring_status,
  output logic [15:0] core_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drained,
  output logic        write_pending,
  output logic        reg_write,
  output logic [2:0]  reg_address,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    ACK
  } core_state_t;

  logic        req;
  logic        held_write;
  logic [2:0]  held_address;
  logic [15:0] held_data;
  logic        lost;
  logic        read_valid;
  logic        core_alive;
  logic        ack_seen;
  logic        busy;
  logic        eligible;
  logic        start;
  logic        refused;
  logic        dropped;
  logic        done;
  logic        loss;
  logic        lost_shown;
  logic        ack;
  logic        read_load;
  logic [15:0] read_value;
  logic        req_seen;
  logic        ring_alive;
  core_state_t state;

  // Ring side
  // Writes to the read-only core registers start no handshake.
  assign busy     = req | ack_seen;
  assign eligible = access & (~access_write | (access_address[2:0] <= 3'd3));
  assign start    = eligible & ~busy & core_alive;
  assign refused  = eligible & (busy | ~core_alive);
  assign dropped  = req & ~core_alive;
  assign done     = req & ack_seen & core_alive;
  assign loss     = refused | dropped;

  sync_2ff u_core_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rst_n),
    .q     (core_alive)
  );

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (dropped | done) begin
      req <= 1'b0;
    end
  end

  // Held command
  // No reset: the core side may still apply the write for two clk cycles after a
  // ring reset, and then takes the whole command.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_write   <= access_write;
      held_address <= access_address[2:0];
      held_data    <= access_data;
    end
  end

  // Loss bit
  // A whole RING_STATUS read clears only the loss that its value showed. A loss
  // in or after the cycle in which the value was taken stays set.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      lost       <= 1'b0;
      lost_shown <= 1'b0;
    end else begin
      if (loss) begin
        lost <= 1'b1;
      end else if (status_read & lost_shown) begin
        lost <= 1'b0;
      end
      if (loss) begin
        lost_shown <= 1'b0;
      end else if (status_taken) begin
        lost_shown <= lost;
      end
    end
  end

  // Read result
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_valid <= 1'b0;
      core_rdata <= '0;
    end else begin
      if (start) begin
        read_valid <= 1'b0;
      end else if (done & ~held_write) begin
        read_valid <= 1'b1;
        core_rdata <= read_value;
      end
    end
  end

  assign ring_status = {read_valid, lost, busy};

  // Core side
  // The core side leaves reset idle, so a request that a core reset too short for
  // the ring to notice left high is served from the start instead of hanging.
  sync_2ff u_ring_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_alive)
  );

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign reg_address   = held_address;
  assign reg_wdata     = held_data;
  assign write_pending = state == DRAIN;
  assign reg_write     = (state == DRAIN) & req_seen & ring_alive & drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack   <= 1'b0;
    end else if (!ring_alive) begin
      state <= IDLE;
      ack   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen & held_write) begin
            state <= DRAIN;
          end else if (req_seen) begin
            state <= ACK;
            ack   <= 1'b1;
          end
        end
        DRAIN: begin
          if (!req_seen) begin
            state <= IDLE;
          end else if (drained) begin
            state <= ACK;
            ack   <= 1'b1;
          end
        end
        default: begin
          if (!req_seen) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read value
  // No reset: the ring side may still take the value for two ring clocks after
  // a core reset, and then takes the value read before it.
  assign read_load = ring_alive & (state == IDLE) & req_seen & ~held_write;

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_value <= reg_rdata;
    end
  end

endmodule
