// Timing exception assertions

  // SPI pin history
  real  sck_rise_ns;
  real  sck_fall_ns;
  real  sck_edge_ns;
  real  cs_fall_ns;
  real  miso_change_ns;
  int   frame_rises;
  logic frame_read;
  bit   frame_cut;

  initial begin
    sck_rise_ns = -1.0e9;
    sck_fall_ns = -1.0e9;
    sck_edge_ns = -1.0e9;
    cs_fall_ns = -1.0e9;
    miso_change_ns = -1.0e9;
    frame_rises = 0;
    frame_read = 1'b0;
    frame_cut = 1'b1;
  end

  // bits that the host samples: from the 25th rise of a read frame on
  function automatic bit miso_sampled();
    return spi_cs_n === 1'b0 && !frame_cut && frame_read === 1'b1 && frame_rises > 24;
  endfunction

  // Frame start: check the host side of the spi_cs_n exceptions. SCK must be
  // low, so the first edge of the frame is a rise at least 10 ns later, and
  // still for 30 ns, because spi_cs_n stays high 50 ns and the last fall
  // comes at most 20 ns after it rises.
  always @(negedge spi_cs_n) begin
    check(spi_sck === 1'b0, "spi_cs_n fell while spi_sck was not low");
    check($realtime - sck_edge_ns >= 30.0,
          $sformatf("spi_cs_n fell %0.1f ns after an SCK edge, 30 ns needed", $realtime - sck_edge_ns));
    cs_fall_ns = $realtime;
    frame_rises = 0;
    frame_read = 1'b0;
    frame_cut = rst_n !== 1'b1;
  end

  // ignore a frame that a chip reset cuts
  always @(negedge rst_n) begin
    frame_cut = 1'b1;
  end

  // count the rises of a frame and take the read flag from the first
  always @(posedge spi_sck) begin
    if (spi_cs_n === 1'b0) begin
      frame_rises = frame_rises + 1;
      if (frame_rises == 1) begin
        check($realtime - cs_fall_ns >= 10.0,
              $sformatf("first SCK rise %0.1f ns after spi_cs_n fell, 10 ns needed", $realtime - cs_fall_ns));
        frame_read = spi_mosi;
      end
    end

    // MISO sampling: valid and settled 5 ns before each sampled rise
    if (miso_sampled()) begin
      check(spi_miso === 1'b0 || spi_miso === 1'b1,
            $sformatf("spi_miso is %b at SCK rise %0d of a read frame", spi_miso, frame_rises));
      check($realtime - miso_change_ns >= 5.0,
            $sformatf("spi_miso changed %0.1f ns before SCK rise %0d, 5 ns needed",
                      $realtime - miso_change_ns, frame_rises));
    end

    sck_rise_ns = $realtime;
    sck_edge_ns = $realtime;
  end

  // Skip the change at time 0, where a random or all-ones start sets the SCK
  // pin to its idle level: that is no clock edge of the host.
  always @(negedge spi_sck) begin
    if ($realtime > 0.0) begin
      sck_fall_ns = $realtime;
      sck_edge_ns = $realtime;
    end
  end

  // MISO sampling: moves only in the 20 ns after an SCK fall
  always @(spi_miso) begin
    miso_change_ns = $realtime;
    if (miso_sampled()) begin
      check(spi_sck === 1'b0 && sck_fall_ns > sck_rise_ns && $realtime - sck_fall_ns <= 20.0,
            $sformatf("spi_miso changed at %0.1f ns, %0.1f ns after the SCK fall, with SCK %b",
                      $realtime, $realtime - sck_fall_ns, spi_sck));
    end
  end
