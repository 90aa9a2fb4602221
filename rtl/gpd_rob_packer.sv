// Triangle packer: groups the index bus into 64-bit triangle words for the four triangle banks.
// Up to five indices that do not yet make a word are held over to the next cycle, and each
// cycle the words completed by the held and the new indices are registered for their banks
// (word w of a cluster goes to bank w mod 4). At the end of a cluster a last lone triangle is
// written with a zero partner.
module gpd_rob_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         index_valid,
  input  logic [4:0]   index_count,
  input  logic [127:0] index_data,
  input  logic [2:0]   index_slot,
  input  logic         index_first,
  input  logic         index_done,
  output logic [3:0]   write_enable,
  output logic [27:0]  write_address,
  output logic [191:0] write_indices,
  output logic         active
);

  logic [4:0][7:0]  held;
  logic [2:0]       held_count;
  logic [5:0]       word_count;

  logic [2:0]       start_count;
  logic [5:0]       start_word;
  logic [4:0]       total;
  logic [1:0]       full_words;
  logic [2:0]       remainder;
  logic             flush;
  logic [2:0]       words;
  logic [23:0][7:0] joined;
  logic [3:0][47:0] word;
  logic [4:0][7:0]  next_held;

  logic [3:0]       bank_write;
  logic [3:0][1:0]  bank_word;
  logic [3:0][5:0]  bank_word_index;

  // Cluster start
  // The first cycle of a cluster ignores whatever is left from the one before.
  assign start_count = index_first ? 3'd0 : held_count;
  assign start_word = index_first ? 6'd0 : word_count;
  assign total = {2'b00, start_count} + (index_valid ? index_count : 5'd0);

  always_comb begin
    if (total >= 5'd18) begin
      full_words = 2'd3;
      remainder = 3'(total - 5'd18);
    end else if (total >= 5'd12) begin
      full_words = 2'd2;
      remainder = 3'(total - 5'd12);
    end else if (total >= 5'd6) begin
      full_words = 2'd1;
      remainder = 3'(total - 5'd6);
    end else begin
      full_words = 2'd0;
      remainder = total[2:0];
    end
  end

  assign flush = index_valid && index_done && remainder != 3'd0;
  assign words = {1'b0, full_words} + {2'b00, flush};

  // Held indices, then the new ones
  always_comb begin
    for (int p = 0; p < 24; p++) begin
      joined[p] = 8'h00;
      for (int h = 0; h <= 5; h++) begin
        if (start_count == 3'(h)) begin
          if (p < h)
            joined[p] = held[p];
          else if (p - h < 16)
            joined[p] = index_data[8*(p-h) +: 8];
        end
      end
    end
  end

  // The word that a flush writes keeps only its first triangle.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      word[m][23:0] = {joined[6*m+2], joined[6*m+1], joined[6*m]};
      if (m == 3 || 2'(m) == full_words)
        word[m][47:24] = 24'h000000;
      else
        word[m][47:24] = {joined[6*m+5], joined[6*m+4], joined[6*m+3]};
    end
  end

  always_comb begin
    for (int q = 0; q < 5; q++) begin
      next_held[q] = joined[q];
      for (int m = 1; m < 4; m++) begin
        if (full_words == 2'(m))
          next_held[q] = joined[6*m+q];
      end
    end
  end

  // Bank routing
  // Word m of this cycle is word start_word + m of the cluster.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_word[b] = 2'(b) - start_word[1:0];
      bank_write[b] = {1'b0, bank_word[b]} < words;
      bank_word_index[b] = start_word + {4'd0, bank_word[b]};
    end
  end

  // Carried state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 3'd0;
      word_count <= 6'd0;
    end else if (index_valid) begin
      held_count <= index_done ? 3'd0 : remainder;
      word_count <= index_done ? 6'd0 : start_word + {4'd0, full_words};
    end
  end

  always_ff @(posedge clk) begin
    if (index_valid)
      held <= next_held;
  end

  // Bank write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 4'd0;
    end else begin
      write_enable <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_write[b]) begin
        write_address[7*b +: 7] <= {index_slot, bank_word_index[b][5:2]};
        write_indices[48*b +: 48] <= word[bank_word[b]];
      end
    end
  end

  assign active = |write_enable;

endmodule
