// Behavioural JEDEC serial NOR flash that checks the SPI protocol at its own pins, for simulation only.
`timescale 1ns / 1ps
`default_nettype none

module spi_nor #(
    parameter integer CAPACITY_LOG2 = 24,
    parameter [7:0]   MANUFACTURER = 8'hA5,
    parameter [7:0]   MEMORY_TYPE = 8'h40,
    parameter real    PROGRAM_NS = 700000.0,
    parameter real    SECTOR_NS = 45000000.0,
    parameter real    BLOCK_NS = 150000000.0,
    parameter integer SLOTS = 1024                  // pages that can differ from erased
) (
    input  wire cs_n,
    input  wire sck,
    input  wire mosi,
    output wire miso
);

    // SETTINGS
    // A bench changes these by hierarchical reference, also during a run.
    reg [7:0] id_manufacturer = MANUFACTURER;
    reg [7:0] id_type = MEMORY_TYPE;
    reg [7:0] id_capacity = CAPACITY_LOG2;
    integer   size_log2 = CAPACITY_LOG2;
    real      program_ns = PROGRAM_NS;
    real      sector_ns = SECTOR_NS;
    real      block_ns = BLOCK_NS;
    real      tco_ns = 8.0;                         // clock low to output valid
    real      output_hold_ns = 0.0;                 // clock low to output invalid
    real      cs_high_ns = 50.0;
    real      cs_setup_ns = 5.0;
    real      cs_hold_ns = 5.0;
    real      setup_ns = 2.0;
    real      hold_ns = 3.0;
    reg [1:0] miso_stuck = 2'd0;                    // 0 off, 1 at 0, 2 at 1
    reg       status_stuck = 1'b0;                  // write-in-progress reads 1 for good
    reg       cut_allowed = 1'b0;                   // a transfer cut inside a byte is a note
    reg       verbose = 1'b0;

    // COUNTERS
    integer errors = 0;
    integer notes = 0;
    integer cuts = 0;
    integer transfers = 0;
    integer write_enables = 0;
    integer programs = 0;
    integer erases = 0;
    integer program_first = -1;
    integer program_bytes = 0;
    integer erase_first = -1;
    integer erase_size = 0;
    real    busy_start = -1.0;
    real    busy_end = -1.0;

    // STATE
    reg         armed = 1'b0;                       // set once chip select has been high
    reg         wel = 1'b0;
    reg         busy = 1'b0;
    reg  [7:0]  shift = 8'd0;
    integer     bits = 0;
    reg  [7:0]  opcode = 8'd0;
    reg         refused = 1'b0;                     // command taken but not to be executed
    reg  [23:0] address = 24'd0;
    reg         idle_return = 1'b0;
    real        cs_fall_time = -1.0;
    real        cs_rise_time = -1.0;
    real        rise_time = -1.0;
    real        mosi_time = -1.0;
    reg         miso_data = 1'b0;
    reg         miso_enable = 1'b0;

    // Program data waits in a page latch until chip select rises.
    reg  [7:0]  latch [0:255];
    reg [255:0] latched = 256'd0;

    // Pending program or erase, applied when write-in-progress clears.
    reg         pending_program = 1'b0;
    integer     pending_first = 0;
    integer     pending_size = 0;
    real        pending_ns = 0.0;
    reg  [7:0]  pending_data [0:255];
    reg [255:0] pending_mask = 256'd0;
    event       operation_start;

    assign miso = (miso_stuck == 2'd1) ? 1'b0 :
                  (miso_stuck == 2'd2) ? 1'b1 :
                  miso_enable ? miso_data : 1'bz;

    // MEMORY
    // A page holds a slot only while it differs from erased, so the whole
    // 2^24 bytes cost no memory. page_slot holds the slot number plus one.
    reg [7:0] slot_data [0:SLOTS * 256 - 1];
    integer   slot_page [0:SLOTS - 1];
    integer   page_slot [0:65535];
    reg [7:0] scratch [0:4095];
    integer   index;

    initial begin
        for (index = 0; index < SLOTS; index = index + 1)
            slot_page[index] = -1;
        for (index = 0; index < 65536; index = index + 1)
            page_slot[index] = 0;
    end

    function integer mask;
        input integer value;
        mask = value & ((1 << size_log2) - 1);
    endfunction

    function [7:0] peek;
        input integer location;
        integer slot;
        begin
            slot = page_slot[mask(location) >> 8];
            peek = (slot == 0) ? 8'hFF : slot_data[(slot - 1) * 256 + (location & 255)];
        end
    endfunction

    task poke;
        input integer location;
        input [7:0]   value;
        integer page;
        integer slot;
        integer byte_index;
        begin
            page = mask(location) >> 8;
            if (page_slot[page] == 0 && value != 8'hFF) begin
                slot = 0;
                while (slot < SLOTS && slot_page[slot] != -1)
                    slot = slot + 1;
                if (slot == SLOTS) begin
                    $display("ERROR spi_nor %m: more than %0d pages written", SLOTS);
                    errors = errors + 1;
                end else begin
                    slot_page[slot] = page;
                    page_slot[page] = slot + 1;
                    for (byte_index = 0; byte_index < 256; byte_index = byte_index + 1)
                        slot_data[slot * 256 + byte_index] = 8'hFF;
                end
            end
            if (page_slot[page] != 0)
                slot_data[(page_slot[page] - 1) * 256 + (location & 255)] = value;
        end
    endtask

    task erase_pages;
        input integer first;
        input integer size;
        integer page;
        begin
            for (page = mask(first) >> 8; page < (mask(first) + size) >> 8; page = page + 1)
                if (page_slot[page] != 0) begin
                    slot_page[page_slot[page] - 1] = -1;
                    page_slot[page] = 0;
                end
        end
    endtask

    task clear;
        begin
            erase_pages(0, 1 << size_log2);
        end
    endtask

    // Reads a file of hex bytes to the flash from location on, up to 4 KB.
    task load;
        input [8 * 256 - 1:0] file;
        input integer location;
        begin
            for (index = 0; index < 4096; index = index + 1)
                scratch[index] = 8'hxx;
            $readmemh(file, scratch);
            for (index = 0; index < 4096; index = index + 1)
                if (scratch[index] !== 8'hxx)
                    poke(location + index, scratch[index]);
        end
    endtask

    // REPORTS
    task error;
        input [8 * 80 - 1:0] text;
        begin
            errors = errors + 1;
            $display("ERROR spi_nor %m at %0.3f ns: %0s (command 0x%02x, bit %0d)",
                     $realtime, text, opcode, bits);
        end
    endtask

    task note;
        input [8 * 80 - 1:0] text;
        begin
            notes = notes + 1;
            $display("NOTE spi_nor %m at %0.3f ns: %0s (command 0x%02x, bit %0d)",
                     $realtime, text, opcode, bits);
        end
    endtask

    function known;
        input [7:0] code;
        known = (code == 8'h9F) || (code == 8'h05) || (code == 8'h06) || (code == 8'h03) ||
                (code == 8'h02) || (code == 8'h20) || (code == 8'hD8);
    endfunction

    function writes;
        input [7:0] code;
        writes = (code == 8'h02) || (code == 8'h20) || (code == 8'hD8);
    endfunction

    function [7:0] status_byte;
        input dummy;
        status_byte = {6'd0, wel, busy | status_stuck};
    endfunction

    // CHIP SELECT
    // Only 0 to 1 and 1 to 0 are edges. Anything else on a selected part is
    // an error, and the part arms once chip select has been high.
    reg cs_previous = 1'bx;
    reg sck_previous = 1'bx;

    // A level set by a declaration gives no event under SystemVerilog rules,
    // so the pins are read once just after time 0 as well.
    initial begin
        #0.001;
        if (cs_previous === 1'bx)
            cs_previous = cs_n;
        if (sck_previous === 1'bx)
            sck_previous = sck;
        if (cs_n === 1'b1)
            armed = 1'b1;
    end

    always @(cs_n) begin
        if (!armed) begin
            armed = (cs_n === 1'b1);
        end else if (cs_n !== 1'b0 && cs_n !== 1'b1) begin
            error("chip select not 0 or 1");
        end else if (cs_previous === 1'b1 && cs_n === 1'b0) begin
            if (cs_rise_time >= 0.0 && $realtime - cs_rise_time < cs_high_ns)
                error("chip select high too short");
            if (sck !== 1'b0)
                error("SCK not low when chip select fell");
            cs_fall_time = $realtime;
            transfers = transfers + 1;
            bits = 0;
            opcode = 8'd0;
            refused = 1'b0;
            latched = 256'd0;
            idle_return = 1'b0;
        end else if (cs_previous === 1'b0 && cs_n === 1'b1) begin
            if (rise_time > cs_fall_time && $realtime - rise_time < cs_hold_ns)
                error("chip select rose too soon after SCK rose");
            idle_return = (sck === 1'b1);
            cs_rise_time = $realtime;
            miso_enable = 1'b0;
            close_transfer;
        end
        cs_previous = cs_n;
    end

    // SCK
    // Chip select is taken as the chip select process last saw it, so that
    // SCK and chip select changing in the same step give the same result in
    // either order. SCK may fall once after chip select rose, back to its
    // idle level.
    always @(sck) begin
        if (!armed) begin
        end else if (sck !== 1'b0 && sck !== 1'b1) begin
            if (cs_previous === 1'b0)
                error("SCK not 0 or 1 while selected");
        end else if (sck_previous === 1'b0 && sck === 1'b1) begin
            if (cs_previous !== 1'b0) begin
                error("SCK rose while chip select high");
            end else begin
                if (bits == 0 && $realtime - cs_fall_time < cs_setup_ns)
                    error("SCK rose too soon after chip select fell");
                if (mosi !== 1'b0 && mosi !== 1'b1)
                    error("MOSI not 0 or 1 at SCK rise");
                else if ($realtime - mosi_time < setup_ns)
                    error("MOSI setup violated");
                rise_time = $realtime;
                shift = {shift[6:0], mosi};
                bits = bits + 1;
                if (bits % 8 == 0)
                    take(bits / 8 - 1, shift);
            end
        end else if (sck_previous === 1'b1 && sck === 1'b0) begin
            if (cs_previous === 1'b0)
                drive;
            else if (!idle_return && $realtime != cs_rise_time)
                error("SCK fell while chip select high");
            idle_return = 1'b0;
        end
        sck_previous = sck;
    end

    always @(mosi) begin
        if (armed && cs_n === 1'b0 && rise_time > cs_fall_time && $realtime - rise_time < hold_ns)
            error("MOSI hold violated");
        mosi_time = $realtime;
    end

    // COMMAND BYTES
    task take;
        input integer position;
        input [7:0]   value;
        begin
            if (position == 0) begin
                opcode = value;
                if (!known(value)) begin
                    error("unknown command");
                    refused = 1'b1;
                end else if (busy && value != 8'h05) begin
                    error("command while write in progress");
                    refused = 1'b1;
                end else if (writes(value) && !wel) begin
                    error("program or erase without write enable");
                    refused = 1'b1;
                end else if (status_stuck && value != 8'h05) begin
                    note("command while the status reads write in progress");
                end
            end else if (position <= 3) begin
                address = {address[15:0], value};
            end else if (opcode == 8'h02) begin
                latch[(address[7:0] + position - 4) & 255] = value;
                latched[(address[7:0] + position - 4) & 255] = 1'b1;
            end
        end
    endtask

    // OUTPUT
    // The next bit leaves output_hold_ns after SCK falls and is valid
    // tco_ns after it, and MISO reads X in between.
    task drive;
        integer first;
        integer offset;
        reg [7:0] value;
        begin
            first = (opcode == 8'h03) ? 32 : 8;
            if (bits >= first && bits >= 8 && !refused &&
                    (opcode == 8'h9F || opcode == 8'h05 || opcode == 8'h03)) begin
                offset = (bits - first) / 8;
                case (opcode)
                    8'h9F: value = (offset == 0) ? id_manufacturer :
                                   (offset == 1) ? id_type :
                                   (offset == 2) ? id_capacity : 8'h00;
                    8'h05: value = status_byte(1'b0);
                    default: value = peek(address + offset);
                endcase
                miso_enable = 1'b1;
                miso_data <= #(output_hold_ns) 1'bx;
                miso_data <= #(tco_ns) value[7 - (bits - first) % 8];
            end
        end
    endtask

    // END OF A TRANSFER
    // A program needs at least one whole data byte and an erase exactly
    // its four bytes, each ending on a byte boundary, or it is not executed.
    task close_transfer;
        integer size;
        integer count;
        begin
            if (bits % 8 != 0) begin
                cuts = cuts + 1;
                if (cut_allowed)
                    note("transfer cut inside a byte");
                else
                    error("transfer cut inside a byte");
            end
            if (verbose)
                $display("spi_nor %m at %0.3f ns: command 0x%02x, %0d bits, address 0x%06x",
                         $realtime, opcode, bits, address);
            if (bits >= 8 && !refused) begin
                case (opcode)
                    8'h06:
                        if (bits == 8) begin
                            wel = 1'b1;
                            write_enables = write_enables + 1;
                        end else begin
                            note("write enable not executed");
                        end
                    8'h02:
                        if (bits % 8 == 0 && bits >= 40) begin
                            count = 0;
                            for (index = 0; index < 256; index = index + 1) begin
                                pending_data[index] = latch[index];
                                count = count + latched[index];
                            end
                            pending_mask = latched;
                            pending_program = 1'b1;
                            pending_first = mask(address);
                            pending_size = count;
                            programs = programs + 1;
                            program_first = mask(address);
                            program_bytes = count;
                            start_operation(program_ns);
                        end else begin
                            note("program not executed");
                        end
                    8'h20, 8'hD8:
                        if (bits == 32) begin
                            size = (opcode == 8'h20) ? 4096 : 65536;
                            pending_program = 1'b0;
                            pending_first = mask(address) & ~(size - 1);
                            pending_size = size;
                            erases = erases + 1;
                            erase_first = pending_first;
                            erase_size = size;
                            start_operation((opcode == 8'h20) ? sector_ns : block_ns);
                        end else begin
                            note("erase not executed");
                        end
                    default: ;
                endcase
            end
        end
    endtask

    // WRITE IN PROGRESS
    task start_operation;
        input real duration;
        begin
            busy = 1'b1;
            busy_start = $realtime;
            busy_end = -1.0;
            pending_ns = duration;
            -> operation_start;
        end
    endtask

    always @(operation_start) begin
        #(pending_ns);
        if (pending_program) begin
            for (index = 0; index < 256; index = index + 1)
                if (pending_mask[index])
                    poke((pending_first & ~255) | index, peek((pending_first & ~255) | index) &
                         pending_data[index]);
        end else begin
            erase_pages(pending_first, pending_size);
        end
        wel = 1'b0;
        busy = 1'b0;
        busy_end = $realtime;
    end

endmodule

`default_nettype wire
