// Compares one output stream with its expected list, allowing an aborted or reset symbol to stop early.
`timescale 1ns / 1ps
`default_nettype none

module proj_check #(
    parameter WIDTH = 36,
    parameter DEPTH = 65536,
    parameter NAME  = "stream"
) (
    input  wire             clk,
    input  wire             we,
    input  wire [WIDTH-1:0] data,
    output reg  [31:0]      errors,
    output reg  [31:0]      seen
);

    localparam [3:0] NORMAL = 4'd0, ABORTED = 4'd1, ABORT_WORD = 4'd2, CUT = 4'd3, LIST_END = 4'd15;

    reg [WIDTH+3:0] expected [0:DEPTH-1];
    reg [1023:0]    file_name;
    integer         pointer, consumed;

    initial begin
        errors   = 0;
        seen     = 0;
        pointer  = 0;
        consumed = 0;
        if (!$value$plusargs({NAME, "=%s"}, file_name)) begin
            $display("ERROR %0s: no +%0s=<file>", NAME, NAME);
            errors = 1;
        end else
            $readmemh(file_name, expected);
    end

    function [3:0] flag_at(input integer index);
        flag_at = expected[index][WIDTH+3:WIDTH];
    endfunction

    function [WIDTH-1:0] word_at(input integer index);
        word_at = expected[index][WIDTH-1:0];
    endfunction

    // skip an aborted symbol that wrote nothing
    task skip_group;
        begin
            while (flag_at(pointer) == ABORTED)
                pointer = pointer + 1;
            if (flag_at(pointer) == ABORT_WORD)
                pointer = pointer + 1;
            consumed = 0;
        end
    endtask

    // A symbol cut by a reset stops anywhere and writes no ABORT.
    task skip_cut;
        begin
            while (flag_at(pointer) == CUT)
                pointer = pointer + 1;
            consumed = 0;
        end
    endtask

    always @(posedge clk) begin
        if (we) begin
            seen = seen + 1;
            if (flag_at(pointer) == CUT && data != word_at(pointer))
                skip_cut;
            if (flag_at(pointer) == ABORTED && consumed == 0 && data != word_at(pointer))
                skip_group;
            if (flag_at(pointer) == LIST_END || ^flag_at(pointer) === 1'bx) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR %0s: entry %0d %h after the end of the list", NAME, seen, data);
            end else if (data == word_at(pointer)) begin
                consumed = (flag_at(pointer) == ABORTED) ? consumed + 1 : 0;
                pointer  = pointer + 1;
            end else if (flag_at(pointer) == ABORTED && consumed >= 2 && data[WIDTH-1:WIDTH-2] == 2'b11) begin
                skip_group;
            end else begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR %0s: entry %0d is %h, expected %h (list line %0d)",
                             NAME, seen, data, word_at(pointer), pointer);
                pointer = pointer + 1;
            end
        end
    end

    // true when the list has been used up, an aborted symbol that wrote nothing aside
    function finished(input integer dummy);
        integer index;
        begin
            index = pointer;
            while (flag_at(index) == CUT)
                index = index + 1;
            if (consumed == 0)
                while (flag_at(index) == ABORTED || flag_at(index) == ABORT_WORD || flag_at(index) == CUT)
                    index = index + 1;
            finished = flag_at(index) == LIST_END && dummy == 0;
        end
    endfunction

endmodule

`default_nettype wire
