// Bank read crossbar
module cps_xbar (
  input  logic [8*256-1:0] bank_words,
  input  logic [7:0]       x_select,
  input  logic [7:0]       y_select,
  input  logic [7:0]       evict_select,
  output logic [255:0]     x_word,
  output logic [255:0]     y_word,
  output logic [255:0]     evict_word
);

  // Select one bank per output with one-hot AND-OR trees
  always_comb begin
    x_word = '0;
    y_word = '0;
    evict_word = '0;
    for (int b = 0; b < 8; b++) begin
      x_word = x_word | ({256{x_select[b]}} & bank_words[256*b +: 256]);
      y_word = y_word | ({256{y_select[b]}} & bank_words[256*b +: 256]);
      evict_word = evict_word | ({256{evict_select[b]}} & bank_words[256*b +: 256]);
    end
  end

endmodule
