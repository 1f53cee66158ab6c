# ============================================================================
# Makefile
# Rumur checks of the sorter models and their broken variants
# ============================================================================

BUILD := $(abspath ../../build/murphi)
RUN   := sh ./run_model.sh

.PHONY: model bucket pipeline bucket-or-occupancy bucket-busy-as-stated \
        pipeline-no-forward pipeline-s3-forward-only pipeline-read-margin-2 \
        pipeline-hit-read-with-count clean

model: bucket pipeline bucket-or-occupancy bucket-busy-as-stated \
       pipeline-no-forward pipeline-s3-forward-only pipeline-read-margin-2 \
       pipeline-hit-read-with-count

# ============================================================================
# Good models
# ============================================================================

bucket:
	$(RUN) bucket sorter_bucket.m $(BUILD) pass

pipeline:
	$(RUN) pipeline sorter_pipeline.m $(BUILD) pass

# ============================================================================
# Broken variants, each must fail on its named property
# ============================================================================

bucket-or-occupancy:
	$(RUN) bucket-or-occupancy sorter_bucket.m $(BUILD) "read of a hit that was not queued" \
	    's/READ_OWN_OCCUPANCY : true;/READ_OWN_OCCUPANCY : false;/' \
	    's/EPOCH_CHANGES     : 1;/EPOCH_CHANGES     : 0;/'

bucket-busy-as-stated:
	$(RUN) bucket-busy-as-stated sorter_bucket.m $(BUILD) "busy drop while the ring position holds no unread hit" \
	    's/BUSY_AS_STATED     : false;/BUSY_AS_STATED     : true;/'

pipeline-no-forward:
	$(RUN) pipeline-no-forward sorter_pipeline.m $(BUILD) "slot overwritten before its hit was read" \
	    's/FORWARD_S3     : true;/FORWARD_S3     : false;/' \
	    's/FORWARD_S4     : true;/FORWARD_S4     : false;/' \
	    's/EPOCH_CHANGES  : 1;/EPOCH_CHANGES  : 0;/'

pipeline-s3-forward-only:
	$(RUN) pipeline-s3-forward-only sorter_pipeline.m $(BUILD) "slot overwritten before its hit was read" \
	    's/FORWARD_S4     : true;/FORWARD_S4     : false;/' \
	    's/EPOCH_CHANGES  : 1;/EPOCH_CHANGES  : 0;/'

pipeline-read-margin-2:
	$(RUN) pipeline-read-margin-2 sorter_pipeline.m $(BUILD) "writer sets and sequencer handles one occupancy bit in one cycle" \
	    's/READ_AGE       : 4;/READ_AGE       : 2;/'

pipeline-hit-read-with-count:
	$(RUN) pipeline-hit-read-with-count sorter_pipeline.m $(BUILD) "read of a slot before its hit write" \
	    's/READ_AGE       : 4;/READ_AGE       : 3;/' \
	    's/HIT_READ_DELAY : 2;/HIT_READ_DELAY : 0;/'

clean:
	rm -rf $(BUILD)
