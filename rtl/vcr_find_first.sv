module vcr_find_first #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] vector,
  output logic             found,
  output logic [6:0]       index
);

  // balanced tree of pairwise picks, the lower half wins
  localparam int LEVELS = 7;
  localparam int SIZE = 1 << LEVELS;

  logic [LEVELS:0][SIZE-1:0]      present;
  logic [LEVELS:0][SIZE-1:0][6:0] position;

  always_comb begin
    present = '0;
    position = '0;
    for (int i = 0; i < SIZE; i++) begin
      present[0][i] = i < WIDTH ? vector[i % WIDTH] : 1'b0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < (SIZE >> level); i++) begin
        present[level][i] = present[level-1][2*i] | present[level-1][2*i+1];
        if (present[level-1][2*i]) begin
          position[level][i] = position[level-1][2*i];
        end else begin
          position[level][i] = position[level-1][2*i+1] | 7'(1 << (level - 1));
        end
      end
    end
  end

  assign found = present[LEVELS][0];
  assign index = position[LEVELS][0];

endmodule
