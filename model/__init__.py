"""Reference model of the dalby-svd node."""
