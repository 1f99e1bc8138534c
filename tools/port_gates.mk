# ----------------------------------------------------------------------
# port_gates.mk   SRAM port gate faults and stand-in clock power
# ----------------------------------------------------------------------
# Faults: copies of the RTL with the read or the write port gates held
# closed, or with the port gates' enable registered as in the regional
# gates' wrapper. Each copy must fail two runs of the bench, each on an
# error of a scoreboard: errors, which replays flits from the outbound
# hold buffers, and credits, which fills and drains the inbound ones.
# The unchanged RTL must pass both. These runs are built by poppy
# verilate, because poppy sim fails the unchanged RTL's credits run
# (tools README, section 3) while sign-off's simulator passes it.
#
# Power: the bench's workload run in poppy sim with irlc_port_probe
# beside it, judged by scripts/check_port_power.py. Its bad input holds
# the read port gates open through their test pin.
#
#   make port-gate-faults       each fault fails, the unchanged RTL passes
#   make port-gate-power        workload run, edges and power of every SRAM
#   make port-gate-power-bad    read gates held open, one held open, and
#                               a registered enable, which must all fail

PORT_BUILD      := build/checks/port_gates
PORT_FAULT_RUNS ?= errors:outbound credits:inbound
PORT_SEED       ?= 1
PORT_TIMEOUT    ?= 300
PORT_JOBS       ?= 3
PORT_FAULTS     := port_read_closed port_write_closed port_enable_late
PORT_BUILD_OPTS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique --top-module irlc_tb -o bench

# Kit models of the clock gates and muxes that the RTL instantiates
PORT_CELLS := $(foreach group,INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SEQ_RVT_TT_220101,\
                $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)


.PHONY: port-gate-faults port-gate-power port-gate-power-bad

# $(call port-files,DIR,SED,LINES): file list of the RTL, bench, probe
# and cell models in DIR/files.f. With SED, the RTL is copied through it,
# and the copies together must differ from the RTL in exactly LINES lines.
define port-files
	@rm -rf $(1) && mkdir -p $(1)/src
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_FILES)" || { echo "$@: no RTL or bench files (design.json)"; exit 1; }
	@changed=0; \
	{ for file in $(RTL_FILES); do \
	      if [ -n "$(2)" ]; then \
	          sed -f $(2) $$file > $(1)/src/$${file##*/} || exit 1; \
	          echo $(1)/src/$${file##*/}; \
	      else echo $$file; fi; \
	  done; \
	  for file in $(BENCH_FILES) tb/irlc_port_probe.sv; do echo $$file; done; \
	  for model in $(PORT_CELLS); do echo "-v $$model"; done; } > $(1)/files.f || exit 1; \
	if [ -n "$(2)" ]; then \
	    changed=$$(for file in $(RTL_FILES); do diff $$file $(1)/src/$${file##*/}; done | grep -c '^>'); \
	    test "$$changed" = $(3) || { echo "$@: $(2) changed $$changed lines of the RTL, $(3) expected"; exit 1; }; \
	fi
endef

# $(call port-run,DIR,TEST,TOPS): one bench run with the probe, and with
# the modules TOPS of DIR/files.f as further tops
define port-run
	timeout $(PORT_TIMEOUT) $(SIM) sim -f $(1)/files.f --top irlc_tb --top irlc_port_probe $(addprefix --top ,$(3)) \
	    --seed $(PORT_SEED) +test=$(2) --threads 1 > $(1)/$(2).log 2>&1; echo "exit $$?" >> $(1)/$(2).log
endef

# ----------------------------------------------------------------------
# Port gate faults
# ----------------------------------------------------------------------

port-gate-faults:
	$(call port-files,$(PORT_BUILD)/rtl,)
	$(call port-files,$(PORT_BUILD)/port_read_closed,tests/checks/port_read_closed.sed,1)
	$(call port-files,$(PORT_BUILD)/port_write_closed,tests/checks/port_write_closed.sed,1)
	$(call port-files,$(PORT_BUILD)/port_enable_late,tests/checks/port_enable_late.sed,2)
	@for dir in rtl $(PORT_FAULTS); do echo $$dir; done \
	| xargs -P $(PORT_JOBS) -n 1 sh -c 'dir=$(PORT_BUILD)/$$0; \
	    grep -v irlc_port_probe $$dir/files.f > $$dir/bench.f; \
	    $(SIM) verilate $(PORT_BUILD_OPTS) --Mdir $$dir/obj -f $$dir/bench.f > $$dir/build.log 2>&1; \
	    echo "exit $$?" >> $$dir/build.log; \
	    for run in $(PORT_FAULT_RUNS); do test=$${run%%:*}; \
	        timeout $(PORT_TIMEOUT) $$dir/obj/bench +verilator+seed+$(PORT_SEED) +test=$$test +period_ns=0.68 \
	            > $$dir/$$test.log 2>&1; echo "exit $$?" >> $$dir/$$test.log; \
	    done'
	@failed=0; \
	for dir in rtl $(PORT_FAULTS); do \
	    if [ "$$(tail -1 $(PORT_BUILD)/$$dir/build.log)" != "exit 0" ]; then \
	        echo "port-gate-faults: FAIL $$dir did not build, see $(PORT_BUILD)/$$dir/build.log"; failed=1; continue; \
	    fi; \
	    for run in $(PORT_FAULT_RUNS); do \
	        test=$${run%%:*}; board=$${run##*:}; log=$(PORT_BUILD)/$$dir/$$test.log; \
	        status=$$(tail -1 $$log | sed -n 's/^exit //p'); \
	        verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	        first=$$(grep -m1 -E "^ERROR|%Error" $$log); \
	        if [ $$dir = rtl ]; then \
	            if [ "$$status" = 0 ] && [ -z "$$first" ] && [ "$$verdict" = "BENCH PASS" ]; then \
	                echo "port-gate-faults: unchanged RTL, $$test seed $(PORT_SEED) PASS"; \
	            else \
	                echo "port-gate-faults: FAIL the unchanged RTL does not pass $$test (exit $${status:-none}, $${verdict:-no verdict}), see $$log"; \
	                echo "    $${first:-no ERROR line}"; failed=1; \
	            fi; \
	        elif [ "$$status" = 0 ] && echo "$$verdict" | grep -q "^BENCH FAIL [0-9]* errors" \
	            && echo "$$first" | grep -Eq "^ERROR $$board cycle [0-9]+: channel [0-9]+ "; then \
	            echo "port-gate-faults: $$dir fails $$test as expected, $$verdict"; \
	            echo "    $$first"; \
	        else \
	            echo "port-gate-faults: FAIL $$dir, $$test (exit $${status:-none}, $${verdict:-no verdict}), first error not the $$board scoreboard's, see $$log"; \
	            echo "    $${first:-no ERROR line}"; failed=1; \
	        fi; \
	    done; \
	done; \
	test $$failed = 0

# ----------------------------------------------------------------------
# Stand-in clock power of the SRAMs
# ----------------------------------------------------------------------

port-gate-power:
	$(call port-files,$(PORT_BUILD)/power,)
	@$(call port-run,$(PORT_BUILD)/power,workload)
	@status=$$(tail -1 $(PORT_BUILD)/power/workload.log | sed -n 's/^exit //p'); \
	test "$$status" = 0 || { echo "port-gate-power: the run ended with exit $${status:-none}, see $(PORT_BUILD)/power/workload.log"; exit 1; }
	python3 scripts/check_port_power.py $(PORT_BUILD)/power/workload.log

# Bad inputs: the read port gates held open, where the check must fail
# on the bound and on the read pins' edges, and those pins must show
# every edge of the slice clock; the read gate of inbound slice 3 alone
# held open, which stays within the bound, so the read pins of that
# pair alone must fail; and the enable registered, where the write pins
# of the outbound SRAMs must take edges in idle cycles.
port-gate-power-bad:
	$(call port-files,$(PORT_BUILD)/power_bad,tests/checks/port_read_open.sed,1)
	@$(call port-run,$(PORT_BUILD)/power_bad,workload)
	@log=$(PORT_BUILD)/power_bad/workload.log; result=$(PORT_BUILD)/power_bad/check.log; \
	python3 scripts/check_port_power.py $$log > $$result 2>&1; status=$$?; \
	grep -E "FAIL|cannot|stand-in" $$result | head -6; \
	test $$status -ne 0 || { echo "port-gate-power-bad: the check passed read gates held open"; exit 1; }; \
	grep -q "port power: FAIL gated .* above the bound" $$result \
	    || { echo "port-gate-power-bad: the bound was not failed, see $$result"; exit 1; }; \
	grep -q "port power: FAIL g_ch\[3\].u_ib_slice.u_hold.u_ram_lo rclk: [0-9]* rising edges with the port idle" $$result \
	    || { echo "port-gate-power-bad: the read pins were not named, see $$result"; exit 1; }; \
	open=$$(awk '/^port power: sram / && $$8 == 0 && $$10 == $$6 && $$6 > 0' $$log | wc -l); \
	test "$$open" = 32 || { echo "port-gate-power-bad: $$open of 32 SRAMs show every slice clock edge at rclk, see $$log"; exit 1; }; \
	echo "port-gate-power-bad: the check failed on read gates held open, as expected"
	$(call port-files,$(PORT_BUILD)/power_ib3,)
	@echo tests/checks/port_read_open_ib3.sv >> $(PORT_BUILD)/power_ib3/files.f
	@$(call port-run,$(PORT_BUILD)/power_ib3,workload,port_read_open_ib3)
	@log=$(PORT_BUILD)/power_ib3/workload.log; result=$(PORT_BUILD)/power_ib3/check.log; \
	python3 scripts/check_port_power.py $$log > $$result 2>&1; status=$$?; \
	grep -E "FAIL|stand-in" $$result | head -3; \
	test $$status -ne 0 || { echo "port-gate-power-bad: the check passed a read gate held open"; exit 1; }; \
	test "$$(grep -c "port power: FAIL" $$result)" = 4 \
	    && test "$$(grep -c "port power: FAIL g_ch\[3\].u_ib_slice.u_hold.u_ram_.. rclk" $$result)" = 4 \
	    || { echo "port-gate-power-bad: the failures are not those of inbound slice 3's read pins, see $$result"; exit 1; }; \
	echo "port-gate-power-bad: the check failed on one read gate held open, as expected"
	$(call port-files,$(PORT_BUILD)/power_late,tests/checks/port_enable_late.sed,2)
	@$(call port-run,$(PORT_BUILD)/power_late,workload)
	@log=$(PORT_BUILD)/power_late/workload.log; result=$(PORT_BUILD)/power_late/check.log; \
	python3 scripts/check_port_power.py $$log > $$result 2>&1; status=$$?; \
	grep -E "FAIL" $$result | head -2; \
	test $$status -ne 0 || { echo "port-gate-power-bad: the check passed a registered enable"; exit 1; }; \
	grep -q "port power: FAIL g_ch\[0\].u_ob_slice.u_hold.u_ram_lo wclk: [0-9]* rising edges with the port idle" $$result \
	    || { echo "port-gate-power-bad: the late write edges were not named, see $$result"; exit 1; }; \
	echo "port-gate-power-bad: the check failed on a registered enable, as expected"
