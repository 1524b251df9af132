/^Metal 3 /,/^END DIST/d
