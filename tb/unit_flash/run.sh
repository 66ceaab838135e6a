#!/bin/sh
# With no argument the bench runs on rtl/flash_port.v. "standin" runs it on
# the bench's own stand-in port, and "planted" on copies of the stand-in with
# one fault each, every one of which must fail a case.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tb/unit_flash
out=${BUILD:-$root/build}/verif/unit_flash
mode=${1:-rtl}
tick=6
mkdir -p "$out"
out=$(cd "$out" && pwd)

for tool in iverilog vvp xargs grep sed cmp; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL unit_flash: $tool not found"
        exit 1
    fi
done

case $mode in
    rtl) port=$root/rtl/flash_port.v ;;
    standin | planted) port=$here/standin_flash_port.v ;;
    *) echo "FAIL unit_flash: unknown mode $mode"; exit 1 ;;
esac
for file in "$port" "$here/tb_unit_flash.v" "$here/cases.vh" "$root/tb/spi_nor/spi_nor.v" \
        "$root/tb/prims/USRMCLK.v"; do
    if [ ! -f "$file" ]; then
        echo "FAIL unit_flash: $file missing"
        exit 1
    fi
done

# Builds the bench for both capacities on the port in $1 into folder $2.
# The MCLK ball is read inside the port's one USRMCLK instance.
build() {
    mkdir -p "$2"
    instances=$(grep -cE '^[[:space:]]*USRMCLK([[:space:]]|#|$)' "$1")
    instance=$(grep -oE '^[[:space:]]*USRMCLK[[:space:]]+[A-Za-z_][A-Za-z0-9_]*' "$1" | awk '{print $2}')
    if [ "$instances" != 1 ] || [ -z "$instance" ]; then
        echo "FAIL unit_flash: no single named USRMCLK instance in $1" > "$2/build.txt"
        return 1
    fi
    # Verilog 2005 first, and SystemVerilog if the port needs it.
    for capacity in 24 23; do
        for generation in 2005 2012 none; do
            [ "$generation" != none ] || return 1
            echo "iverilog -g$generation, C = 2^$capacity" >> "$2/build.txt"
            iverilog -g$generation -Wall -Wno-timescale -I "$here" -DMCLK_PATH="dut.$instance" \
                -P tb_unit_flash.CAPACITY_LOG2=$capacity -P tb_unit_flash.TICK_LOG2=$tick \
                -s tb_unit_flash -o "$2/c$capacity.vvp" -y "$root/rtl" -y "$root/tb/prims" \
                "$here/tb_unit_flash.v" "$root/tb/spi_nor/spi_nor.v" "$1" \
                >> "$2/build.txt" 2>&1 && break
        done
    done
}

# Case table: build, case, name, expected verdict, plusargs. The delay
# corners are from the flash budget: the latest MISO at 8 ns of USRMCLK
# delay, the earliest at 2 ns, 12 ns still inside the 24 ns sample and 14 ns
# past it, which must fail.
cases='c24 registers registers PASS
c24 count count PASS
c24 program program PASS
c24 refusals refusals PASS
c24 busy busy PASS
c24 timeouts timeouts PASS
c24 reset_read reset_read PASS
c24 reset_program reset_program PASS
c24 reset_erase reset_erase PASS
c24 miso0 miso0 PASS
c24 miso1 miso1 PASS
c24 capacity capacity PASS
c23 program program23 PASS
c23 refusals refusals23 PASS
c23 capacity capacity23 PASS
c24 transfers corner_late PASS +usrmclk_delay_ps=8000 +output_ps=1000 +board_ps=1000
c24 transfers corner_early PASS +usrmclk_delay_ps=2000 +output_ps=4000 +board_ps=0
c24 transfers clock_12ns PASS +usrmclk_delay_ps=12000 +output_ps=1000 +board_ps=1000
c24 transfers clock_14ns FAIL +usrmclk_delay_ps=14000 +output_ps=1000 +board_ps=1000'

# Runs every case on the build in $1, four at a time, and writes one
# verdict line per case to $1/verdicts.txt.
simulate() {
    echo "$cases" | while read -r build name label expected plusargs; do
        echo "$1 $build $name $label $expected${plusargs:+ $plusargs}"
    done | xargs -P 4 -L 1 sh -c '
        dir=$0/$3
        mkdir -p "$dir"
        vvp -n "$0/$1.vvp" +case=$2 $5 $6 $7 $8 > "$dir/sim.txt" 2>&1
        verdict=$(grep -E "^(PASS|FAIL) unit_flash" "$dir/sim.txt" | tail -n 1)
        [ -n "$verdict" ] || verdict="FAIL unit_flash $2: no verdict"
        echo "$3 $4 ${verdict%% *}" > "$dir/verdict.txt"'
    echo "$cases" | while read -r build name label expected plusargs; do
        if [ -f "$1/$label/verdict.txt" ]; then
            cat "$1/$label/verdict.txt"
        else
            echo "$label $expected NONE"
        fi
    done > "$1/verdicts.txt"
}

started=$(date +%s)

if [ "$mode" = planted ]; then
    # PLANTED FAULTS
    failures=0
    number=0
    while IFS='|' read -r name expression; do
        number=$((number + 1))
        dir=$out/planted-$number
        rm -rf "$dir"
        mkdir -p "$dir"
        sed "$expression" "$port" > "$dir/flash_port.v"
        if cmp -s "$port" "$dir/flash_port.v"; then
            echo "FAIL planted $number ($name): the edit matched nothing"
            failures=$((failures + 1))
            continue
        fi
        if ! build "$dir/flash_port.v" "$dir"; then
            echo "FAIL planted $number ($name): build"
            failures=$((failures + 1))
            continue
        fi
        simulate "$dir"
        caught=$(awk '$2 == "PASS" && $3 != "PASS" {print $1}' "$dir/verdicts.txt" | tr '\n' ' ')
        if [ -n "$caught" ]; then
            echo "caught planted $number ($name): $caught"
        else
            echo "FAIL planted $number ($name) not caught"
            failures=$((failures + 1))
        fi
    done << 'PLANTS'
program without write enable|s/state <= (new_operation >= 3'd4) ? WRITE_ENABLE : MAIN;/state <= MAIN;/
golden image not refused|s/else if (location >= 24'h400000)/else if (location >= 24'hFFFFFF)/
page crossing not refused|s/bytes > 9'd256)/bytes > 9'd511)/
read beyond the flash not refused|s/bytes > CAPACITY)/bytes > CAPACITY + 1)/
identification gate on capacity at least C|s/identity\[7:0\] == CAPACITY_LOG2)/identity[7:0] >= CAPACITY_LOG2)/
failed identification keeps the flag|s/^                                        identified <= 1'b0;$/identified <= identified;/
timeout one tick early|s/^                    ticks <= 13'd0;$/                    ticks <= 13'd1;/
recovery without a bound|s/end else if (!flash_status\[0\] || expired) begin/end else if (!flash_status[0]) begin/
buffer written while busy|s/^                    if (bus_write \&\& busy)$/                    if (1'b0)/
ignored command not shown|s/ignored_command <= 1'b1;/ignored_command <= 1'b0;/
chip select high for 7 cycles|s/gap <= 4'd7;/gap <= 4'd6;/
recovery counted as a command|s/recovering <= 1'b0;/recovering <= 1'b0; count <= count + 16'd1;/
reset leaves chip select as it was|s/^            flash_cs_n <= 1'b1;$/            flash_cs_n <= flash_cs_n;/
stuck not cleared by a clear status|s/if (!flash_status\[0\])$/if (1'b0)/
sector erase address not aligned|s/3'd5: target <= {address\[23:12\], 12'd0};/3'd5: target <= address;/
PLANTS
    echo "unit_flash planted: $failures failures, $(( $(date +%s) - started )) s"
    [ "$failures" -eq 0 ] || exit 1
    exit 0
fi

# BENCH ON ONE PORT
dir=$out/$mode
rm -rf "$dir"
if ! build "$port" "$dir"; then
    tail -20 "$dir/build.txt"
    echo "FAIL unit_flash: build (see $dir/build.txt)"
    echo "0 passed, 1 failed"
    exit 1
fi
simulate "$dir"
passed=0
failed=0
while read -r label expected verdict; do
    if [ "$verdict" = "$expected" ]; then
        passed=$((passed + 1))
        echo "PASS $label (verdict $verdict as expected)"
    else
        failed=$((failed + 1))
        echo "FAIL $label (verdict $verdict, expected $expected)"
        grep -E "^ERROR" "$dir/$label/sim.txt" | head -n 6 | sed 's/^/    /'
    fi
    grep -E "^(largest share|page at|.*timeout after|recovery ended|program of 2 bytes|count after)" \
        "$dir/$label/sim.txt" 2> /dev/null | sed "s/^/    $label: /"
done < "$dir/verdicts.txt"
echo "unit_flash on $mode: $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || exit 1
