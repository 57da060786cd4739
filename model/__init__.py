"""Reference model of the Hilltop-AEC entropy encoder."""
