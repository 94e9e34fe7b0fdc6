# layout pictures for the documents
IMAGE_DIR ?= doc/images
IMAGE_WORK ?= build/images
PYTHON_EXE ?= python3

.PHONY: images
images:
	@mkdir -p $(IMAGE_WORK) $(IMAGE_DIR)
	openroad -python -no_splash -exit scripts/image_extract.py --odb $(FLOW_RESULTS)/6_final.odb \
	  --out $(IMAGE_WORK)/layout.json
	$(PYTHON_EXE) scripts/image_render.py --data $(IMAGE_WORK)/layout.json --gds $(FLOW_RESULTS)/6_final.gds \
	  --out $(IMAGE_DIR)
