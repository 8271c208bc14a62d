# outline derived at each floorplan until the derivative freeze
