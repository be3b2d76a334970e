// Vector bench for fp32_add and fp32_mul
module fp32_tb;

  localparam int ADD_LATENCY = lomami_pkg::ADD_LATENCY;
  localparam int MUL_LATENCY = lomami_pkg::MUL_LATENCY;

  logic        core_clk = 1'b0;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_sum;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_product;

  always #1 core_clk = ~core_clk;

  fp32_add u_add (
    .core_clk (core_clk),
    .in_a     (add_a),
    .in_b     (add_b),
    .out_sum  (add_sum)
  );

  fp32_mul u_mul (
    .core_clk    (core_clk),
    .in_a        (mul_a),
    .in_b        (mul_b),
    .out_product (mul_product)
  );

  // vector files
  logic [31:0] add_vectors [$][3];
  logic [31:0] mul_vectors [$][3];

  task automatic load(input string path, ref logic [31:0] vectors [$][3]);
    int file;
    logic [31:0] word [3];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h", word[0], word[1], word[2]) == 3) begin
      vectors.push_back(word);
    end
    $fclose(file);
  endtask

  // stream both units, one vector per cycle each
  int add_errors = 0;
  int mul_errors = 0;

  initial begin
    string path;
    int cycles;

    if (!$value$plusargs("add=%s", path)) begin
      $fatal(1, "no +add= vector file");
    end
    load(path, add_vectors);
    if (!$value$plusargs("mul=%s", path)) begin
      $fatal(1, "no +mul= vector file");
    end
    load(path, mul_vectors);

    cycles = (add_vectors.size() > mul_vectors.size()) ? add_vectors.size() : mul_vectors.size();
    cycles += ADD_LATENCY + 1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);

      // check what entered LATENCY edges ago
      if (cycle >= ADD_LATENCY && cycle - ADD_LATENCY < add_vectors.size()) begin
        if (add_sum !== add_vectors[cycle - ADD_LATENCY][2]) begin
          add_errors++;
          if (add_errors <= 10) begin
            $display("add %08x + %08x: got %08x, expected %08x", add_vectors[cycle - ADD_LATENCY][0],
                     add_vectors[cycle - ADD_LATENCY][1], add_sum, add_vectors[cycle - ADD_LATENCY][2]);
          end
        end
      end
      if (cycle >= MUL_LATENCY && cycle - MUL_LATENCY < mul_vectors.size()) begin
        if (mul_product !== mul_vectors[cycle - MUL_LATENCY][2]) begin
          mul_errors++;
          if (mul_errors <= 10) begin
            $display("mul %08x * %08x: got %08x, expected %08x", mul_vectors[cycle - MUL_LATENCY][0],
                     mul_vectors[cycle - MUL_LATENCY][1], mul_product, mul_vectors[cycle - MUL_LATENCY][2]);
          end
        end
      end

      // next inputs
      add_a = (cycle < add_vectors.size()) ? add_vectors[cycle][0] : 32'd0;
      add_b = (cycle < add_vectors.size()) ? add_vectors[cycle][1] : 32'd0;
      mul_a = (cycle < mul_vectors.size()) ? mul_vectors[cycle][0] : 32'd0;
      mul_b = (cycle < mul_vectors.size()) ? mul_vectors[cycle][1] : 32'd0;
    end

    $display("add: %0d vectors, %0d errors", add_vectors.size(), add_errors);
    $display("mul: %0d vectors, %0d errors", mul_vectors.size(), mul_errors);
    if (add_errors == 0 && mul_errors == 0 && add_vectors.size() > 0 && mul_vectors.size() > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
