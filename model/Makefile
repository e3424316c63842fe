RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
OUT ?= $(abspath ../build/model)

MODELS := cache_messages tag_pipeline

# Flag that each fault run turns off. The run passes only if the checker fails.
FAULT_cache_messages := SCRUB_GUARD
FAULT_tag_pipeline := BYPASS_LANDED

.PHONY: all run faults set_load clean
.DELETE_ON_ERROR:

all: run faults set_load

run: $(MODELS:%=$(OUT)/%.log)

faults: $(MODELS:%=$(OUT)/%_fault.log)

# MODEL RUNS

$(OUT)/%.log: %.m
	@mkdir -p $(OUT)
	$(RUMUR) --threads $(THREADS) $< -o $(OUT)/$*.c
	$(CC) -O2 -mcx16 -o $(OUT)/$* $(OUT)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(OUT)/$* > $@.run; status=$$?; \
	end=$$(date +%s); \
	grep -v -e 'states explored in' -e 'liveness constraints proved' $@.run > $@.tmp; \
	rm -f $@.run; \
	echo "run time $$((end - start)) s, exit $$status" >> $@.tmp; \
	grep -e 'states,' -e 'run time' $@.tmp; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	  echo "$*: FAILED, see $@.fail"; mv $@.tmp $@.fail; exit 1; \
	fi; \
	mv $@.tmp $@

# FAULT RUNS

$(OUT)/%_fault.log: %.m
	@mkdir -p $(OUT)
	sed 's/^\(  $(FAULT_$*):\) true;/\1 false;/' $< > $(OUT)/$*_fault.m
	grep -q '^  $(FAULT_$*): false;' $(OUT)/$*_fault.m
	$(RUMUR) --threads $(THREADS) $(OUT)/$*_fault.m -o $(OUT)/$*_fault.c
	$(CC) -O2 -mcx16 -o $(OUT)/$*_fault $(OUT)/$*_fault.c -lpthread
	@timeout $(LIMIT) $(OUT)/$*_fault > $@.tmp; status=$$?; \
	grep -A2 'error trace for' $@.tmp | tail -1; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $@.tmp; then \
	  echo "$*: $(FAULT_$*) off was not caught"; mv $@.tmp $@.fail; exit 1; \
	fi; \
	mv $@.tmp $@

# SET LOAD

set_load:
	@mkdir -p $(OUT)
	python3 set_load.py | tee $(OUT)/set_load.txt
	! python3 set_load.py --ways 4 > /dev/null 2>&1

clean:
	rm -rf $(OUT)
