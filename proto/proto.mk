.PHONY: model

model:
	@command -v rumur > /dev/null || { echo "make model needs rumur (apt-get install -y rumur)" >&2; exit 1; }
	python3 proto/run_models.py --out build/proto --threads 4
