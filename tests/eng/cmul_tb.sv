module cmul_tb;

  localparam int COUNT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic [11:0]        phase = '0;
  logic signed [16:0] data_re [3];
  logic signed [16:0] data_im [3];
  logic [20:0]        cos_digits;
  logic [20:0]        sin_digits;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;

  eng_table u_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .phase     (phase),
    .cos_digits(cos_digits),
    .sin_digits(sin_digits)
  );

  eng_cmul u_cmul (
    .clk       (clk),
    .rst_n     (rst_n),
    .data_re   (data_re[2]),
    .data_im   (data_im[2]),
    .cos_digits(cos_digits),
    .sin_digits(sin_digits),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  function automatic longint table_value(real value);
    return longint'($floor(2048.0 * value + 0.5));
  endfunction

  function automatic logic signed [15:0] saturate(longint value);
    if (value > 32767) begin
      return 16'sh7fff;
    end
    if (value < -32768) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  function automatic logic signed [16:0] pick(int choice);
    case (choice % 8)
      0: return -17'sd65536;
      1: return 17'sd65535;
      2: return 17'sd0;
      3: return -17'sd1;
      default: return 17'($urandom);
    endcase
  endfunction

  // expected outputs, four cycles behind the phase
  logic signed [15:0] want_re [5];
  logic signed [15:0] want_im [5];
  int                 errors = 0;

  initial begin
    real    angle;
    longint c;
    longint s;
    longint a;
    longint b;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int n = 0; n < COUNT + 4; n++) begin
      phase = (n < 4096) ? 12'(n) : 12'($urandom);
      data_re[0] = (n % 3 == 0) ? pick($urandom) : 17'($urandom % 65536) - 17'sd32768;
      data_im[0] = (n % 3 == 0) ? pick($urandom) : 17'($urandom % 65536) - 17'sd32768;
      angle = 2.0 * 3.14159265358979323846 * real'(phase) / 4096.0;
      c = table_value($cos(angle));
      s = table_value($sin(angle));
      a = longint'(data_re[0]);
      b = longint'(data_im[0]);
      want_re[0] = saturate((a * c - b * s + 1024) >>> 11);
      want_im[0] = saturate((a * s + b * c + 1024) >>> 11);
      @(posedge clk);
      #1;
      if (n >= 4 && (out_re !== want_re[4] || out_im !== want_im[4])) begin
        if (errors < 5) begin
          $display("ERROR case %0d: got %0d %0d want %0d %0d", n - 3, out_re, out_im, want_re[4], want_im[4]);
        end
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL cmul_tb: %0d of %0d products differ", errors, COUNT);
    end
    $display("PASS cmul_tb: %0d products", COUNT);
    $finish;
  end

  // data waits two cycles for the table
  always @(posedge clk) begin
    data_re[1] <= data_re[0];
    data_im[1] <= data_im[0];
    data_re[2] <= data_re[1];
    data_im[2] <= data_im[1];
    for (int i = 1; i < 5; i++) begin
      want_re[i] <= want_re[i - 1];
      want_im[i] <= want_im[i - 1];
    end
  end

endmodule
