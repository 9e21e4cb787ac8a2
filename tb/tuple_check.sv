// Tuple compare check

module tuple_check;

  import eri_lane_pkg::*;

  // Repeat the loop of tuple_of, with bit 3 of the index dropped in the compare of one iteration.
  // Iterations are numbered from 0 in loop order, x and y each counting down from 4.
  function automatic logic [8:0] tuple_changed(input logic [2:0] momentum, input logic [3:0] index,
                                               input int changed);
    logic [3:0] count;
    logic [3:0] compared;
    int iteration;
    tuple_changed = '0;
    count = '0;
    iteration = 0;
    for (int x = 4; x >= 0; x--) begin
      for (int y = 4; y >= 0; y--) begin
        compared = (iteration == changed) ? {1'b0, index[2:0]} : index;
        if (x <= int'(momentum) && y <= int'(momentum) - x) begin
          if (count == compared) begin
            tuple_changed = {3'(x), 3'(y), 3'(int'(momentum) - x - y)};
          end
          count = count + 4'd1;
        end
        iteration++;
      end
    end
  endfunction

  initial begin
    int changed;
    int differ;
    int differ_reachable;
    int reachable;
    bit can_reach;
    logic [8:0] written;
    logic [8:0] mutated;
    changed = 11;
    void'($value$plusargs("iteration=%d", changed));
    $display("tuple check: compare of iteration %0d (x = %0d, y = %0d) without index bit 3", changed,
             4 - changed / 5, 4 - changed % 5);

    // Every input, and the ones the walk gives: momentum up to 4 and index up to the shell size
    differ = 0;
    differ_reachable = 0;
    reachable = 0;
    for (int momentum = 0; momentum < 8; momentum++) begin
      for (int index = 0; index < 16; index++) begin
        written = tuple_of(3'(momentum), 4'(index));
        mutated = tuple_changed(3'(momentum), 4'(index), changed);
        can_reach = momentum <= 4 && index <= int'(shell_size(3'(momentum)));
        if (can_reach) reachable++;
        if (written != mutated) begin
          differ++;
          if (can_reach) differ_reachable++;
          $display("  momentum %0d index %0d: %03h as written, %03h changed, %s", momentum, index, written,
                   mutated, can_reach ? "reachable" : "not reachable");
        end
      end
    end
    $display("tuple check: %0d of 128 inputs differ, %0d of %0d reachable inputs differ", differ,
             differ_reachable, reachable);
    if (differ_reachable == 0)
      $display("TUPLE CHECK PASS");
    else
      $display("TUPLE CHECK FAIL");
    $finish;
  end

endmodule
