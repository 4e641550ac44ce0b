// Flash controller and fallback check testbench

module flash_tb;
  import flash_layout_pkg::*;

  // USRMCLK delay and board delay, assumed worst case
  localparam realtime T_USRMCLK = 10.0;
  localparam realtime T_BOARD   = 1.0;

  localparam int IMAGE_BYTES = 600;
  localparam int WORKING     = int'(FLASH_WORKING);
  localparam int RECORD      = int'(FLASH_RECORD);

  localparam logic [6:0] COMMAND = 7'h20, ADDRESS = 7'h21, STATUS = 7'h22, WORKING_REG = 7'h23;
  localparam logic [6:0] RECORD_REG = 7'h24, BOOT = 7'h25, CRC = 7'h26, BUFFER = 7'h40;

  localparam logic [2:0] BOOT_INVALID = 3'd3, BOOT_MISMATCH = 3'd4, BOOT_STARTED = 3'd5;

  // Poll limits scaled to the model's shortened operation times (20 and 40 us)
  localparam int PROGRAM_LOG2 = 12;
  localparam int ERASE_LOG2   = 13;

  logic clk = 0;
  always #4.0 clk = ~clk;

  // Two controllers share the flash, the working image for updates and the fallback image
  // for the start-up check. The one that does not own the pins is held in reset.
  logic        owner_fallback = 0;
  logic        rst_working = 1, rst_fallback = 1;
  logic [6:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_we = 0, reg_re = 0, target_fallback = 0;
  logic [31:0] rdata_working, rdata_fallback;
  logic        start_working, start_fallback, reconfigure = 0;
  logic        sck_working, cs_working, mosi_working;
  logic        sck_fallback, cs_fallback, mosi_fallback;
  logic        miso, miso_pin;

  flash_ctrl #(.FALLBACK(1'b0), .PROGRAM_LOG2(PROGRAM_LOG2), .ERASE_LOG2(ERASE_LOG2)) working (
    .clk, .rst(rst_working),
    .reg_addr, .reg_wdata, .reg_we(reg_we && !target_fallback), .reg_re(reg_re && !target_fallback),
    .reg_rdata(rdata_working), .reconfigure(1'b0), .boot_start(start_working),
    .spi_clk(sck_working), .spi_cs_n(cs_working), .spi_mosi(mosi_working), .spi_miso(miso_pin)
  );

  flash_ctrl #(.FALLBACK(1'b1), .PROGRAM_LOG2(PROGRAM_LOG2), .ERASE_LOG2(ERASE_LOG2)) fallback (
    .clk, .rst(rst_fallback),
    .reg_addr, .reg_wdata, .reg_we(reg_we && target_fallback), .reg_re(reg_re && target_fallback),
    .reg_rdata(rdata_fallback), .reconfigure, .boot_start(start_fallback),
    .spi_clk(sck_fallback), .spi_cs_n(cs_fallback), .spi_mosi(mosi_fallback), .spi_miso(miso_pin)
  );

  wire sck_pin  = owner_fallback ? sck_fallback : sck_working;
  wire cs_pin   = owner_fallback ? cs_fallback : cs_working;
  wire mosi_pin = owner_fallback ? mosi_fallback : mosi_working;
  logic sck_flash, cs_flash, mosi_flash;

  always @(sck_pin)  sck_flash  <= #(T_USRMCLK) sck_pin;
  always @(cs_pin)   cs_flash   <= #(T_BOARD) cs_pin;
  always @(mosi_pin) mosi_flash <= #(T_BOARD) mosi_pin;
  always @(miso)     miso_pin   <= #(T_BOARD) miso;

  spi_flash_model flash (.sck(sck_flash), .cs_n(cs_flash), .mosi(mosi_flash), .miso);

  // Results
  int  passed = 0, failed = 0;
  bit  mutate = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Register accesses with the timing of the host block
  task automatic reg_write(input bit to_fallback, input logic [6:0] word, input logic [31:0] data);
    @(posedge clk);
    target_fallback <= to_fallback;
    reg_addr  <= word;
    reg_wdata <= data;
    reg_we    <= 1'b1;
    @(posedge clk);
    reg_we    <= 1'b0;
    @(posedge clk);
  endtask

  task automatic reg_read(input bit to_fallback, input logic [6:0] word, output logic [31:0] data);
    @(posedge clk);
    target_fallback <= to_fallback;
    reg_addr <= word;
    reg_re   <= 1'b1;
    @(posedge clk);
    reg_re   <= 1'b0;
    @(posedge clk);
    data = to_fallback ? rdata_fallback : rdata_working;
    @(posedge clk);
  endtask

  task automatic wait_idle(input bit to_fallback);
    logic [31:0] status;
    do begin
      repeat (64) @(posedge clk);
      reg_read(to_fallback, STATUS, status);
    end while (status[0]);
  endtask

  // Wait for the controller to go idle, at most the given number of host cycles
  task automatic wait_idle_within(input int cycles, output bit idle, output int waited);
    logic [31:0] status;
    waited = 0;
    do begin
      repeat (64) @(posedge clk);
      waited += 68;
      reg_read(0, STATUS, status);
    end while (status[0] && waited < cycles);
    idle = !status[0];
  endtask

  // CRC-32 with the polynomial and bit order of the Ethernet FCS
  function automatic logic [31:0] crc32(input byte data [], input int length);
    logic [31:0] value = '1;
    for (int i = 0; i < length; i++) begin
      value ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++) value = value[0] ? (value >> 1) ^ 32'hedb88320 : value >> 1;
    end
    return ~value;
  endfunction

  // Images and records
  byte old_image [], new_image [];

  function automatic void make_image(ref byte image [], input int seed);
    image = new[IMAGE_BYTES];
    for (int i = 0; i < IMAGE_BYTES; i++) image[i] = byte'((i * 7 + seed * 13 + (i >> 5)) ^ seed);
  endfunction

  task automatic operation(input bit to_fallback, input logic [1:0] op, input int at);
    reg_write(to_fallback, ADDRESS, at);
    reg_write(to_fallback, COMMAND, {30'd0, op});
    wait_idle(to_fallback);
  endtask

  task automatic fill_buffer(input logic [31:0] words [64]);
    for (int w = 0; w < 64; w++) reg_write(0, BUFFER + 7'(w), words[w]);
  endtask

  task automatic program_image(input byte image [], input int first_page, input int last_page);
    logic [31:0] words [64];
    for (int p = first_page; p <= last_page; p++) begin
      for (int w = 0; w < 64; w++) begin
        words[w] = '1;
        for (int b = 0; b < 4; b++)
          if (p * 256 + w * 4 + b < IMAGE_BYTES) words[w][8 * (3 - b) +: 8] = image[p * 256 + w * 4 + b];
      end
      fill_buffer(words);
      operation(0, 2'd2, WORKING + p * 256);
    end
  endtask

  task automatic write_record(input logic [31:0] w0, input logic [31:0] w1, input logic [31:0] w2,
                              input logic [31:0] w3);
    logic [31:0] words [64];
    for (int w = 0; w < 64; w++) words[w] = '1;
    words[0] = w0;
    words[1] = w1;
    words[2] = w2;
    words[3] = w3;
    fill_buffer(words);
    operation(0, 2'd2, RECORD);
  endtask

  // Read the working region back page by page and compare
  task automatic read_back(input byte image [], output int errors);
    logic [31:0] word;
    errors = 0;
    for (int p = 0; p * 256 < IMAGE_BYTES; p++) begin
      operation(0, 2'd1, WORKING + p * 256);
      for (int w = 0; w < 64; w++) begin
        reg_read(0, BUFFER + 7'(w), word);
        for (int b = 0; b < 4; b++)
          if (p * 256 + w * 4 + b < IMAGE_BYTES && word[8 * (3 - b) +: 8] != image[p * 256 + w * 4 + b])
            errors++;
      end
    end
  endtask

  // Restart the fallback image and wait for its decision
  bit started_seen;
  always @(posedge clk) if (start_fallback) started_seen <= 1'b1;

  task automatic boot_check(input logic [2:0] expected, input string name);
    logic [31:0] state;
    logic [2:0]  wanted;
    rst_fallback   = 1;
    owner_fallback = 1;
    repeat (4) @(posedge clk);
    started_seen = 0;
    rst_fallback = 0;
    do begin
      repeat (256) @(posedge clk);
      reg_read(1, BOOT, state);
    end while (state[2:0] == 3'd1 || state[2:0] == 3'd2);
    wanted = mutate && expected == BOOT_STARTED ? BOOT_INVALID : expected;
    check(state[2:0] == wanted, $sformatf("%s: fallback decision %0d, expected %0d", name, state[2:0], wanted));
    check(started_seen == (expected == BOOT_STARTED),
          {name, started_seen ? ": PROGRAMN pulled" : ": PROGRAMN left released"});
    owner_fallback = 0;
  endtask

  // Preset the flash: fallback region, an old working image and its record
  task automatic preset_flash();
    logic [31:0] crc;
    for (int s = 0; s < 4; s++) flash.preset_erase(s * 4096);
    for (int i = 0; i < 4096; i++) flash.preset_byte(i, byte'(i));
    for (int s = 0; s * 4096 < IMAGE_BYTES + 4096; s++) flash.preset_erase(WORKING + s * 4096);
    for (int i = 0; i < IMAGE_BYTES; i++) flash.preset_byte(WORKING + i, old_image[i]);
    flash.preset_erase(RECORD);
    crc = crc32(old_image, IMAGE_BYTES);
    for (int b = 0; b < 4; b++) begin
      flash.preset_byte(RECORD + b,      byte'(RECORD_MAGIC >> (24 - 8 * b)));
      flash.preset_byte(RECORD + 4 + b,  byte'(IMAGE_BYTES >> (24 - 8 * b)));
      flash.preset_byte(RECORD + 8 + b,  byte'(crc >> (24 - 8 * b)));
      flash.preset_byte(RECORD + 12 + b, byte'(~crc >> (24 - 8 * b)));
    end
  endtask

  // Every fault the flash model saw fails the run
  task automatic model_faults(input string name, input int expected_faults);
    check(flash.faults == expected_faults, $sformatf("%s: %0d flash model faults", name, flash.faults - expected_faults));
  endtask

  initial begin
    logic [31:0] value, crc, refused_before;
    int errors, faults_before, programs_before, erases_before, waited;
    bit idle;
    static int targets [4] = '{0, 4096, WORKING - 4096, WORKING - 1};
    static byte check_text [] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};

    mutate = $test$plusargs("mutate");
    $display({"flash_tb: start", mutate ? " (mutated expected value)" : ""});

    check(crc32(check_text, 9) == 32'hcbf43926, "bench CRC-32 of \"123456789\" is 0xcbf43926");
    make_image(old_image, 3);
    make_image(new_image, 5);
    preset_flash();

    // Start-up with the valid old image
    $display("--- start-up with a valid record");
    boot_check(BOOT_STARTED, "valid old image");
    rst_working = 0;

    // Layout registers
    reg_read(0, WORKING_REG, value);
    check(value == {8'd0, FLASH_WORKING}, $sformatf("FLASH_WORKING reads 0x%06x", value));
    reg_read(0, RECORD_REG, value);
    check(value == {8'd0, FLASH_RECORD}, $sformatf("FLASH_RECORD reads 0x%06x", value));

    // Protected addresses
    $display("--- writes and erases of the fallback region");
    faults_before = flash.faults;
    programs_before = flash.programs + flash.erases;
    for (int i = 0; i < 4; i++) begin
      reg_read(0, STATUS, refused_before);
      reg_write(0, ADDRESS, targets[i]);
      reg_write(0, COMMAND, 32'd3);
      reg_read(0, STATUS, value);
      check(value[1] && value[31:16] == refused_before[31:16] + 1 && !value[0],
            $sformatf("erase at 0x%06x refused, status 0x%08x", targets[i], value));
      reg_write(0, COMMAND, 32'd2);
      reg_read(0, STATUS, value);
      check(value[1] && value[31:16] == refused_before[31:16] + 2,
            $sformatf("program at 0x%06x refused, status 0x%08x", targets[i], value));
    end
    check(flash.programs + flash.erases == programs_before, "no program or erase reached the flash");
    check(flash.peek(0) == 8'h00 && flash.peek(4095) == 8'hff, "fallback region unchanged");
    operation(0, 2'd1, 0);
    reg_read(0, STATUS, value);
    check(!value[1], "a page read in the fallback region is taken");
    reg_read(0, BUFFER + 7'd1, value);
    check(value == 32'h04050607, $sformatf("fallback page word 1 reads 0x%08x", value));

    // Operations while busy
    $display("--- operations written while busy");
    reg_read(0, STATUS, refused_before);
    reg_write(0, ADDRESS, WORKING + 4096);
    reg_write(0, COMMAND, 32'd1);
    reg_write(0, COMMAND, 32'd3);
    reg_write(0, ADDRESS, 32'd0);
    reg_write(0, BUFFER, 32'h12345678);
    reg_read(0, STATUS, value);
    check(value[0] && value[1] && value[31:16] == refused_before[31:16] + 3,
          $sformatf("command, address and buffer writes while busy refused, status 0x%08x", value));
    wait_idle(0);
    reg_read(0, ADDRESS, value);
    check(value == WORKING + 4096, "address kept during the refused write");
    reg_read(0, COMMAND, value);
    check(value == 32'd1, "the read in progress went on");
    model_faults("protection and busy", faults_before);

    // Update, with the start-up decision after each step
    $display("--- update interrupted after each step");
    faults_before = flash.faults;
    operation(0, 2'd3, RECORD);
    boot_check(BOOT_INVALID, "record erased");
    for (int sector = 0; sector * 4096 < IMAGE_BYTES; sector++) operation(0, 2'd3, WORKING + sector * 4096);
    boot_check(BOOT_INVALID, "working sectors erased");
    program_image(new_image, 0, 0);
    boot_check(BOOT_INVALID, "first page programmed");
    program_image(new_image, 1, (IMAGE_BYTES - 1) / 256);
    boot_check(BOOT_INVALID, "all pages programmed");
    read_back(new_image, errors);
    check(errors == 0, $sformatf("working region read back, %0d bytes differ", errors));
    crc = crc32(new_image, IMAGE_BYTES);
    write_record(RECORD_MAGIC, IMAGE_BYTES, crc, ~crc);
    boot_check(BOOT_STARTED, "record written");
    reg_read(1, CRC, value);
    check(value == crc, $sformatf("fallback CRC 0x%08x, expected 0x%08x", value, crc));
    model_faults("update", faults_before);

    // Bad records
    $display("--- corrupted records");
    faults_before = flash.faults;
    operation(0, 2'd3, RECORD);
    write_record(RECORD_MAGIC, IMAGE_BYTES, crc ^ 32'h0000_0100, ~(crc ^ 32'h0000_0100));
    boot_check(BOOT_MISMATCH, "record with another CRC");
    operation(0, 2'd3, RECORD);
    write_record(RECORD_MAGIC, IMAGE_BYTES, crc, crc);
    boot_check(BOOT_INVALID, "word 3 not inverted");
    operation(0, 2'd3, RECORD);
    write_record(RECORD_MAGIC ^ 1, IMAGE_BYTES, crc, ~crc);
    boot_check(BOOT_INVALID, "wrong magic word");
    operation(0, 2'd3, RECORD);
    write_record(RECORD_MAGIC, {8'd0, FLASH_REGION} + 1, crc, ~crc);
    boot_check(BOOT_INVALID, "length beyond the working region");
    operation(0, 2'd3, RECORD);
    write_record(RECORD_MAGIC, IMAGE_BYTES - 1, crc, ~crc);
    boot_check(BOOT_MISMATCH, "length one byte short");
    operation(0, 2'd3, RECORD);
    write_record(RECORD_MAGIC, IMAGE_BYTES, crc, ~crc);
    boot_check(BOOT_STARTED, "record restored");
    model_faults("bad records", faults_before);

    // Reconfiguration request in the fallback image repeats the check
    $display("--- reconfiguration request in the fallback image");
    operation(0, 2'd3, RECORD);
    boot_check(BOOT_INVALID, "record erased again");
    owner_fallback = 1;
    rst_fallback   = 1;
    repeat (4) @(posedge clk);
    rst_fallback   = 0;
    repeat (8) @(posedge clk);
    reg_read(1, BOOT, value);
    check(value[2:0] == 3'd1, $sformatf("check runs at start-up, state %0d", value[2:0]));
    wait_idle(1);
    reg_read(1, BOOT, value);
    check(value[2:0] == BOOT_INVALID, "erased record keeps the fallback image up");
    owner_fallback = 0;
    write_record(RECORD_MAGIC, IMAGE_BYTES, crc, ~crc);
    owner_fallback = 1;
    started_seen   = 0;
    reconfigure    = 1;
    do begin
      repeat (256) @(posedge clk);
      reg_read(1, BOOT, value);
    end while (value[2:0] != BOOT_INVALID && value[2:0] != BOOT_MISMATCH && value[2:0] != BOOT_STARTED
               || value[2:0] == BOOT_INVALID && !started_seen && $time < 80ms && fallback.busy);
    check(value[2:0] == BOOT_STARTED && started_seen,
          $sformatf("reconfiguration request after a valid record pulls PROGRAMN, state %0d", value[2:0]));

    // A part that stays busy past the poll limits
    $display("--- status poll time-out");
    owner_fallback = 0;
    faults_before  = flash.faults;
    operation(0, 2'd3, RECORD);
    reg_read(0, STATUS, value);
    check(value[2:0] == 3'b000, $sformatf("record erased before the time-out, status 0x%08x", value));
    flash.stuck = 1;
    reg_write(0, ADDRESS, WORKING);
    reg_write(0, COMMAND, 32'd3);
    wait_idle_within(4 << ERASE_LOG2, idle, waited);
    reg_read(0, STATUS, value);
    check(idle && waited >= (1 << ERASE_LOG2) && waited < (1 << ERASE_LOG2) + 1024,
          $sformatf("erase abandoned after %0d cycles, limit %0d", waited, 1 << ERASE_LOG2));
    check(value[2] && !value[1] && flash.busy, $sformatf("time-out flagged while the part is busy, status 0x%08x", value));
    refused_before = value;
    programs_before = flash.programs;
    write_record(RECORD_MAGIC, IMAGE_BYTES, crc, ~crc);
    reg_read(0, STATUS, value);
    check(value[1] && value[2] && value[31:16] == refused_before[31:16] + 1 && flash.programs == programs_before,
          $sformatf("record program refused after the time-out, status 0x%08x", value));
    erases_before = flash.erases;
    reg_write(0, ADDRESS, WORKING + 4096);
    reg_write(0, COMMAND, 32'd3);
    wait_idle_within(4 << ERASE_LOG2, idle, waited);
    reg_read(0, STATUS, value);
    check(idle && waited >= (1 << ERASE_LOG2) && value[2] && flash.erases == erases_before && flash.faults == faults_before,
          $sformatf("an erase behind the busy part polls it, sends it no command and is abandoned after %0d cycles", waited));
    flash.stuck = 0;
    wait (!flash.busy);
    reg_write(0, ADDRESS, WORKING);
    reg_write(0, COMMAND, 32'd2);
    wait_idle_within(4 << ERASE_LOG2, idle, waited);
    reg_read(0, STATUS, value);
    check(idle && !value[1] && value[2], $sformatf("a program elsewhere is taken, the time-out stays, status 0x%08x", value));
    operation(0, 2'd3, RECORD);
    reg_read(0, STATUS, value);
    check(!value[2], $sformatf("a record erase clears the time-out, status 0x%08x", value));
    programs_before = flash.programs;
    write_record(RECORD_MAGIC, IMAGE_BYTES, crc, ~crc);
    reg_read(0, STATUS, value);
    check(!value[1] && flash.programs == programs_before + 1, $sformatf("record program taken again, status 0x%08x", value));
    model_faults("status poll time-out", faults_before);

    // Model checks on bad commands, with the controller bypassed
    check(flash.faults == 0, $sformatf("%0d flash model faults in all", flash.faults));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
