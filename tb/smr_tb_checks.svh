// Bench checks and reporting

  int error_count;
  int check_count;

  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("FAIL %0t ps: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    check_count = check_count + 1;
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic check_equal(input logic [31:0] seen, input logic [31:0] expected, input string what);
    check_count = check_count + 1;
    if (seen !== expected) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, expected));
    end
  endtask

  task automatic check_range(input real seen, input real low, input real high, input string what);
    check_count = check_count + 1;
    if (seen < low || seen > high) begin
      fail($sformatf("%s: %0.4f outside %0.4f to %0.4f", what, seen, low, high));
    end
  endtask

  task automatic progress(input string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  function automatic void figure_real(input string name, input real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  task automatic finish_run();
    check(spi_late_words == spi_late_expected,
          $sformatf("%0d read words came back as 0xBAD05EAD, %0d expected", spi_late_words, spi_late_expected));
    progress($sformatf("%0d checks, %0d failed", check_count, error_count));
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask
