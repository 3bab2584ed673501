# Murphi models of the coherence protocol, run by `make model` outside CI

MURPHI_GOAL := $(.DEFAULT_GOAL)
MURPHI_DIR := model/murphi
MURPHI_OUT := build/murphi
MURPHI_SECONDS := 300
MURPHI_RUMUR := rumur --threads 2
MURPHI_CC := gcc -O2 -mcx16

.PHONY: model model-negative murphi-tools

murphi-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null

# Verifier for one run: $(1) run name, $(2) model, $(3) constant to change
# (empty for none), $(4) its value, $(5) extra rumur options
define murphi_verifier
$(MURPHI_OUT)/$(1).m: $(MURPHI_DIR)/$(2).m $(MURPHI_DIR)/model.mk | murphi-tools
	mkdir -p $(MURPHI_OUT)
	$(if $(3),sed -e 's/^  $(3): .*;/  $(3): $(4);/' $$< > $$@ && grep -q '^  $(3): $(4);' $$@,cp $$< $$@)

$(MURPHI_OUT)/$(1): $(MURPHI_OUT)/$(1).m
	$(MURPHI_RUMUR) $(5) --output $$@.c $$<
	$(MURPHI_CC) -o $$@ $$@.c -lpthread
endef

# Runs with the plan's rules must finish and find nothing
define murphi_pass
$(eval $(call murphi_verifier,$(1),$(2),$(3),$(4),))
$(MURPHI_OUT)/$(1).pass: $(MURPHI_OUT)/$(1)
	rm -f $$@
	timeout $(MURPHI_SECONDS) $$< > $$<.log 2>&1 || { tail -40 $$<.log; echo "$(1): failed or ran out of time"; exit 1; }
	grep -q 'No error found' $$<.log
	grep -E 'states, .* rules fired|cover' $$<.log | tee $$@
endef

# Runs with one rule taken out must fail, and fail on the named check
define murphi_fail
$(eval $(call murphi_verifier,$(1),$(2),$(3),$(4),--max-errors 200))
$(MURPHI_OUT)/$(1).fail: $(MURPHI_OUT)/$(1)
	rm -f $$@
	! timeout $(MURPHI_SECONDS) $$< > $$<.log 2>&1
	grep -q 'error(s) found' $$<.log
	grep -E 'failed' $$<.log | sort | uniq -c | tee $$@.part
	grep -q '$(5)' $$@.part
	mv $$@.part $$@
endef

$(eval $(call murphi_pass,message,message))
$(eval $(call murphi_pass,pipeline,pipeline))
$(eval $(call murphi_pass,pipeline_one_entry,pipeline,ENTRY_COUNT,1))

$(eval $(call murphi_fail,message_no_r1_stall,message,STALL_ALL_ON_PENDING,false,ownership))
$(eval $(call murphi_fail,message_no_r5_snapshot,message,INV_AFTER_OLDER_BEATS,false,middle of a line read))
$(eval $(call murphi_fail,pipeline_no_window,pipeline,PARTIAL_WINDOW,false,data:))
$(eval $(call murphi_fail,pipeline_snapshot_in_buffer,pipeline,SNAPSHOT_ALLOCATED,false,ownership))
$(eval $(call murphi_fail,pipeline_any_buffer_first,pipeline,SAME_PORT_OLDEST_FIRST,false,order:))

model: $(addprefix $(MURPHI_OUT)/,message.pass pipeline.pass pipeline_one_entry.pass)

model-negative: $(addprefix $(MURPHI_OUT)/,message_no_r1_stall.fail message_no_r5_snapshot.fail \
	pipeline_no_window.fail pipeline_snapshot_in_buffer.fail pipeline_any_buffer_first.fail)

# Keep the including Makefile's default goal
.DEFAULT_GOAL := $(MURPHI_GOAL)
