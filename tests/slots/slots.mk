# ONE-GROUP COMPUTES
# The idle slots of the interface note's table with COMPUTEs of one group, at each grade on rtl/, and
# on a copy in which such a COMPUTE completes a cycle late, which the bench must fail with its own
# message. ONE_GROUP_FAULT_BARE=1 leaves the patch out, and the fault targets must then report
# NOT DETECTED.
ONE_GROUP = build/one_group
ONE_GROUP_GRADES = 1g0 1g2

.PHONY: one-group-check one-group-fault
one-group-check: $(addprefix one-group-check-,$(ONE_GROUP_GRADES))
	@echo "$@: pass at every grade"

one-group-fault: $(addprefix one-group-fault-,$(ONE_GROUP_GRADES))
	@echo "$@: pass, the late completion detected at every grade"

one_group_define = $(if $(filter 1g2,$(1)),MXU_GRADE_1G2)
one_group_period = $(if $(filter 1g2,$(1)),0.833,1.0)

# A run passes when the simulator exits 0 and the bench's last line is ONE GROUP PASS
one-group-check-%: FORCE
	@rm -rf $(ONE_GROUP)/check-$* && mkdir -p $(ONE_GROUP)/check-$* && cp -r rtl $(ONE_GROUP)/check-$*/rtl
	@$(call one_group_run,$(ONE_GROUP)/check-$*,$(call one_group_define,$*),+period_ns=$(call one_group_period,$*)); \
	  status=$$?; grep 'one_group: gap' $(ONE_GROUP)/check-$*/sim.log; \
	  if [ $$status -eq 0 ] && tail -n 1 $(ONE_GROUP)/check-$*/sim.log | grep -qx 'ONE GROUP PASS'; then \
	    echo "one-group-check-$*: pass"; \
	  else \
	    echo "one-group-check-$*: FAIL (exit $$status), see $(ONE_GROUP)/check-$*/sim.log"; \
	    tail -n 5 $(ONE_GROUP)/check-$*/sim.log; exit 1; \
	  fi

one-group-fault-%: FORCE
	@rm -rf $(ONE_GROUP)/fault-$* && mkdir -p $(ONE_GROUP)/fault-$* && cp -r rtl $(ONE_GROUP)/fault-$*/rtl
	@$(if $(ONE_GROUP_FAULT_BARE),true,patch -s -p1 -d $(ONE_GROUP)/fault-$* < tests/slots/late_complete.patch)
	@$(call one_group_run,$(ONE_GROUP)/fault-$*,$(call one_group_define,$*),+period_ns=$(call one_group_period,$*)); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'FAIL.*idle slots' $(ONE_GROUP)/fault-$*/sim.log \
	    && ! grep -qx 'ONE GROUP PASS' $(ONE_GROUP)/fault-$*/sim.log; then \
	    echo "one-group-fault-$*: detected, $$(grep -m 1 -o 'FAIL.*idle slots.*' $(ONE_GROUP)/fault-$*/sim.log)"; \
	  else \
	    echo "one-group-fault-$*: NOT DETECTED (exit $$status), see $(ONE_GROUP)/fault-$*/sim.log"; exit 1; \
	  fi
