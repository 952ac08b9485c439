# Bench on the RTL with the checks that look inside the design. Included by the top Makefile.

RTL_CHECKS_DIR ?= build/rtl_checks

.PHONY: rtl-checks rtl-checks-test

rtl-checks:
	scripts/rtl_checks.sh $(RTL_CHECKS_DIR)/rtl rtl

# The check must refuse RTL whose core reset clears the held read data. The read
# sweep alone, whose port checks pass that RTL, shows the check itself firing.
rtl-checks-test:
	rm -rf $(RTL_CHECKS_DIR)/bad_rtl
	mkdir -p $(RTL_CHECKS_DIR)/bad_rtl
	cp rtl/*.v $(RTL_CHECKS_DIR)/bad_rtl/
	sed -i -f tests/cases/rdata_hold_reset.sed $(RTL_CHECKS_DIR)/bad_rtl/pip_config.v
	! cmp -s rtl/pip_config.v $(RTL_CHECKS_DIR)/bad_rtl/pip_config.v
	if scripts/rtl_checks.sh $(RTL_CHECKS_DIR)/bad $(RTL_CHECKS_DIR)/bad_rtl +test=read_reset > $(RTL_CHECKS_DIR)/bad.log 2>&1; then \
	  cat $(RTL_CHECKS_DIR)/bad.log; echo "rtl_checks passed RTL whose core reset clears the read data"; exit 1; \
	fi
	grep -q 'BENCH FAIL .*u_config.rdata_hold changed' $(RTL_CHECKS_DIR)/bad.log
	@echo "rtl_checks refused RTL whose core reset clears the read data, as it should"
