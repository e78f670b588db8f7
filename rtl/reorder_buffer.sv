// Reorder buffer. Results land in one entry per tag and leave in tag order through
// the pixel port. Since lane n only ever carries tags with n in their low two bits,
// each lane writes a bank of 16 entries of its own and no entry needs a write
// select. The buffer always has room, because no more than 64 tags are ever out,
// so the lanes see a constant ready once the core is out of reset.

module reorder_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       res_valid,
  output logic [3:0]       res_ready,
  input  logic [3:0][31:0] res_data,
  input  logic [3:0][5:0]  res_tag,
  output logic             tag_free,
  output logic             pix_valid,
  input  logic             pix_ready,
  output logic [31:0]      pix_data
);

  // Bits 15 and 14 of a result word are always 0 and are not stored.
  logic [3:0]       landed;
  logic [3:0][29:0] landed_word;
  logic [3:0][3:0]  landed_slot;
  logic [63:0]      entry_valid;
  logic [29:0]      entry_word [64];
  logic [5:0]       head;
  logic [63:0]      head_select;
  logic             head_valid;
  logic [29:0]      head_word;
  logic             out_ready;
  logic             tag_release;
  logic [3:0]       bank_clk;
  logic             head_clk;

  // Landing registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ready <= '0;
      landed    <= '0;
    end else begin
      res_ready <= 4'b1111;
      landed    <= res_valid & res_ready;
    end
  end

  // A lane's result word is read only in the cycle after its valid, so it lands
  // only then.
  for (genvar n = 0; n < 4; n++) begin : gen_landing
    logic landing_clk;

    clock_gate u_landing_gate (
      .clk         (clk),
      .enable      (res_valid[n] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (landing_clk)
    );

    always_ff @(posedge landing_clk or negedge rst_n) begin
      if (!rst_n) begin
        landed_word[n] <= '0;
        landed_slot[n] <= '0;
      end else begin
        landed_word[n] <= {res_data[n][31:16], res_data[n][13:0]};
        landed_slot[n] <= res_tag[n][5:2];
      end
    end
  end

  // Entries
  for (genvar t = 0; t < 64; t++) begin : gen_entry
    logic        write;
    logic        entry_clk;
    logic        valid;
    logic [29:0] word;

    assign write = landed[t % 4] & (landed_slot[t % 4] == 4'(t / 4));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= landed_word[t % 4];
      end
    end

    assign entry_word[t] = word;

    always_ff @(posedge bank_clk[t % 4] or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (write) begin
        valid <= 1'b1;
      end else if (head_select[t] & out_ready) begin
        valid <= 1'b0;
      end
    end

    assign entry_valid[t] = valid;
  end

  // The valid bits of a lane's bank change only when a result lands there or
  // when the head leaves it.
  for (genvar n = 0; n < 4; n++) begin : gen_bank
    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (landed[n] | (tag_release & (head[1:0] == 2'(n))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[n])
    );
  end

  // Release in tag order
  // The head is kept both as a number, which selects the word, and one-hot, which
  // finds its valid bit and clears it without a wide decode on the late path.
  assign head_valid  = |(entry_valid & head_select);
  assign head_word   = entry_word[head];
  assign tag_release = head_valid & out_ready;

  // The dealer learns of a free tag a cycle late, which only makes it wait longer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_free <= 1'b0;
    end else begin
      tag_free <= tag_release;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (tag_release | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      head_select <= 64'd1;
    end else begin
      head        <= head + 6'd1;
      head_select <= {head_select[62:0], head_select[63]};
    end
  end

  skid_buffer #(.WIDTH(32)) u_pix_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (1'b1),
    .flush     (1'b0),
    .in_valid  (head_valid),
    .in_ready  (out_ready),
    .in_data   ({head_word[29:14], 2'b00, head_word[13:0]}),
    .out_valid (pix_valid),
    .out_ready (pix_ready),
    .out_data  (pix_data)
  );

  // Checks
  head_one_hot : assert property (@(posedge clk) disable iff (!rst_n) head_select == 64'd1 << head);

  for (genvar n = 0; n < 4; n++) begin : gen_check
    result_in_own_bank : assert property (@(posedge clk) disable iff (!rst_n)
      res_valid[n] & res_ready[n] |-> res_tag[n][1:0] == 2'(n));
  end

endmodule
