here := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(here)../../build/murphi)

RUMUR ?= rumur
RUMURFLAGS := --threads 2 --pack-state off --deadlock-detection off
CC := gcc
CFLAGS := -O2 -mcx16
LIMIT := 300

.PHONY: model faults reg_crossing table_copies

model: reg_crossing table_copies

reg_crossing table_copies: | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $(BUILD)/$@.c $(here)$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -n 80 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	! grep "not hit" $(BUILD)/$@.log
	grep "states, " $(BUILD)/$@.log

# each fault takes one rule out of a model, which must then fail with the
# named error: model, name, sed script, expected message. One thread keeps
# the search order, and so the first error found, the same from run to run.
define fault
	sed -e '$(3)' $(here)$(1).m > $(BUILD)/$(2).m
	! cmp -s $(here)$(1).m $(BUILD)/$(2).m
	$(RUMUR) $(RUMURFLAGS) --threads 1 --output $(BUILD)/$(2).c $(BUILD)/$(2).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
	timeout $(LIMIT) $(BUILD)/$(2) > $(BUILD)/$(2).log 2>&1; test $$? -eq 1
	grep -q "$(4)" $(BUILD)/$(2).log
	@echo "$(2): $(4)"

endef

no_takeover := s/if l.entry.valid & l.entry.tag = c.tag then/if false then/
no_exact := /^invariant ".*exact"/,+1d;/"first stage computed from an old copy"/d
age_hold := age_request := refresh_valid & !decoded_valid & queue_count = 0;

comma := ,

faults: | $(BUILD)
	$(call fault,reg_crossing,crossing_no_recovery,s/^  RECOVERY : .*/  RECOVERY : 0;/,request withdrawn after the core took it)
	$(call fault,reg_crossing,crossing_short_recovery,s/^  RECOVERY : .*/  RECOVERY : 2;/,request withdrawn after the core took it)
	$(call fault,reg_crossing,crossing_recovery_10,s/^  RECOVERY : .*/  RECOVERY : 10;/,request withdrawn after the core took it)
	$(call fault,reg_crossing,crossing_short_reg_reset,s/^  REG_RESET_EDGES : .*/  REG_RESET_EDGES : 1;/,pin handshake completed with data from another request)
	$(call fault,reg_crossing,crossing_no_resend,/cover "request sent again/{n;s/xreq := true;/xreq := false;/},open request not answered within the bound)
	$(call fault,table_copies,table_no_bypass,/rd2_ages := read_ages;/{n;s/l.valid/false/},read register holds the table)
	$(call fault,table_copies,table_no_takeover,$(no_takeover),copies are exact)
	$(call fault,table_copies,table_second_way,$(no_takeover);$(no_exact),head allocated in a second way)
	$(call fault,table_copies,table_no_urgent,s/urgent := ready_valid & ready_wait >= UPDATE_WAIT;/urgent := false;/,ready write waited past the bound)
	$(call fault,table_copies,table_late_commit,s/commit := decoded_valid & (!ready_valid | grant = WRITE);/commit := decoded_valid \& !ready_valid;/,second stage waited past the bound)
	$(call fault,table_copies,table_fire_behind_ready,s/fire := queue_count > 0 & (!decoded_valid | commit)/fire := queue_count > 0 \& !decoded_valid \& !ready_valid/,queue head waited past the bound)
	$(call fault,table_copies,table_no_early_take,s/applied := committed;/applied := l;/,queue copies are exact)
	$(call fault,table_copies,table_no_ready_take,/patch(arriving$(comma) ready_write);/d,queue copies are exact)
	$(call fault,table_copies,table_no_same_set_wait,s/(!decoded_valid | commit) & !decoded_fresh;/(!decoded_valid | commit);/,first stage computed from an old copy)
	$(call fault,table_copies,table_no_age_hold,s/$(age_hold)/age_request := refresh_valid;/,first stage computed from an old copy)
	$(call fault,table_copies,table_no_age_hold_stage,s/$(age_hold)/age_request := refresh_valid \& queue_count = 0;/,allocation victim chosen from an old table)
	$(call fault,table_copies,table_no_age_hold_head,s/$(age_hold)/age_request := refresh_valid \& !decoded_valid;/,first stage computed from an old copy)

$(BUILD):
	mkdir -p $@
